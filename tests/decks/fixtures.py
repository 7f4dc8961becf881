# FIXTURES FOR THE PROJECT'S OWN LAYOUT CHECKS
# Small GDS files, each of one case, for the TopMetal2 deck of the sign-off configuration
# (signoff/decks/topmetal2_wide_space.drc) and the own check kit_antennas. Run by KLayout:
#   klayout -b -r tests/decks/fixtures.py -rd out=FOLDER
# Each file's top cell is "fixture". Layers are the kit's GDS numbers.
import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, TOPMETAL2 = \
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (134, 0)


def layout():
    ly = pya.Layout()
    ly.dbu = 0.001
    return ly, ly.create_cell("fixture")


def rect(ly, cell, layer, x0, y0, x1, y1):
    cell.shapes(ly.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))


# TOPMETAL2: two parallel lines, the first of width_a, the second of width_b, space apart, run long.
TOPMETAL2_CASES = {
    "tm2_wide_pair": (6.0, 6.0, 2.0, 100.0),     # both wide, 2 um apart: one marker
    "tm2_wide_narrow": (6.0, 2.0, 3.0, 100.0),   # one wide, 3 um apart: one marker
    "tm2_five_pair": (5.0, 5.0, 2.0, 100.0),     # 5.0 um is not wider than 5.0 um: none
    "tm2_wide_apart": (6.0, 6.0, 5.0, 100.0),    # 5 um apart: none
    "tm2_short_run": (6.0, 6.0, 2.0, 40.0),      # a run of 40 um: none
}


def topmetal2(name, width_a, width_b, space, run):
    ly, top = layout()
    rect(ly, top, TOPMETAL2, 0.0, 0.0, run, width_a)
    rect(ly, top, TOPMETAL2, 0.0, width_a + space, run, width_a + space + width_b)
    return ly


# ANTENNAS: one gate (0.13 um by 1.0 um) whose poly reaches Metal2 through a contact and Via1, and
# a Metal2 line of 0.4 um by 100 um (a ratio of about 300 on Metal2).
def gate_with_wire(ly, top):
    rect(ly, top, ACTIV, 0.0, 0.0, 2.0, 1.0)
    rect(ly, top, GATPOLY, 0.935, -0.3, 1.065, 1.6)
    rect(ly, top, GATPOLY, 0.8, 1.5, 1.2, 1.9)
    rect(ly, top, CONT, 0.92, 1.62, 1.08, 1.78)
    rect(ly, top, METAL1, 0.8, 1.5, 1.2, 1.9)
    rect(ly, top, VIA1, 0.905, 1.605, 1.095, 1.795)
    rect(ly, top, METAL2, 0.8, 1.5, 100.8, 1.9)


def diode(ly, top, x, y):
    """An n+ diffusion of 1 um2 with a contact and a Metal1 pad."""
    rect(ly, top, ACTIV, x, y, x + 1.0, y + 1.0)
    rect(ly, top, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    rect(ly, top, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def antenna(name):
    ly, top = layout()
    gate_with_wire(ly, top)
    if name == "antenna_diode_metal1":
        # the diode joined by Metal1 beside the gate's contact: no marker
        diode(ly, top, 3.0, 1.2)
        rect(ly, top, METAL1, 0.8, 1.5, 3.7, 1.9)
    elif name == "antenna_diode_metal3":
        # the diode joined only by Metal3 at the line's far end: Metal2 counts without it
        diode(ly, top, 103.0, 1.2)
        rect(ly, top, VIA2, 100.405, 1.605, 100.595, 1.795)
        rect(ly, top, METAL3, 100.3, 1.5, 103.9, 1.9)
        rect(ly, top, VIA2, 103.405, 1.605, 103.595, 1.795)
        rect(ly, top, METAL2, 103.3, 1.5, 103.7, 1.9)
        rect(ly, top, VIA1, 103.405, 1.605, 103.595, 1.795)
        rect(ly, top, METAL1, 103.3, 1.5, 103.7, 1.9)
    return ly


ANTENNA_CASES = ("antenna_bare", "antenna_diode_metal1", "antenna_diode_metal3")

for case, sizes in TOPMETAL2_CASES.items():
    topmetal2(case, *sizes).write(f"{out}/{case}.gds")
for case in ANTENNA_CASES:
    antenna(case).write(f"{out}/{case}.gds")
