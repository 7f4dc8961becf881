#!/usr/bin/env python3
import math

SITE_UM = (0.48, 3.78)
CELL = ("sg13g2_buf_4", 3.84)
FILL = ("sg13g2_fill_8", 3.84)
PAD = "sg13g2_IOPadIn"
PAD_SIZE_UM = (80.0, 180.0)
PARTITION = ("demod", 100.0, 60.0)
REGISTER = "sg13g2_dfrbpq_1"
LOGIC = ("sg13g2_xor2_1", "sg13g2_buf_4")


def header_and_rows(die_um, core_margin_um, units):
    core = (core_margin_um, core_margin_um, die_um - core_margin_um, die_um - core_margin_um)
    sites = int((core[2] - core[0]) / SITE_UM[0])
    rows = int((core[3] - core[1]) / SITE_UM[1])
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN fixture ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {int(die_um * units)} {int(die_um * units)} ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} CoreSite {int(core[0] * units)} {int((core[1] + row * SITE_UM[1]) * units)} "
                     f"{'N' if row % 2 else 'FS'} DO {sites} BY 1 STEP {int(SITE_UM[0] * units)} 0 ;")
    return lines, core, sites, rows


def pads(die_um, pad_offset_um, units):
    middle = die_um / 2
    places = {
        "west": (pad_offset_um, middle, "W"),
        "east": (die_um - pad_offset_um - PAD_SIZE_UM[1], middle, "E"),
        "south": (middle, pad_offset_um, "N"),
        "north": (middle, die_um - pad_offset_um - PAD_SIZE_UM[1], "FS"),
    }
    return [f"- pad_{side} {PAD} + FIXED ( {int(x * units)} {int(y * units)} ) {orient} ;"
            for side, (x, y, orient) in places.items()]


def layout_def(die_um=1000.0, core_margin_um=340.0, pad_offset_um=140.0, cell_share=0.2):
    """A padded level: one input pad on each side, rows over the core, a share of the core in
    buffers and the rest of each row in fill."""
    units = 1000
    lines, core, sites, rows = header_and_rows(die_um, core_margin_um, units)

    components = []
    per_row = int(sites * SITE_UM[0] / CELL[1])
    wanted = math.ceil(cell_share * per_row * rows)
    for row in range(rows):
        y = int((core[1] + row * SITE_UM[1]) * units)
        for slot in range(per_row):
            index = row * per_row + slot
            master = CELL[0] if index < wanted else FILL[0]
            components.append(f"- cell_{index} {master} + PLACED ( {int((core[0] + slot * CELL[1]) * units)} {y} ) N ;")
    components += pads(die_um, pad_offset_um, units)
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + component for component in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def partition_lef():
    """The partition's outline alone, standing in for its abstract."""
    name, width, height = PARTITION
    return f"VERSION 5.8 ;\nMACRO {name}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\nEND {name}\nEND LIBRARY\n"


def column_def(logic_west=False, registers=16, die_um=1000.0, core_margin_um=340.0, pad_offset_um=140.0):
    """A padded chip with four partitions stacked in the middle of the core and a chain of host
    path registers in the east column. Each register is fed by an XOR of its own output and the
    previous register's, through a buffer, and these unnamed cells can be placed in the west
    column instead. One clock buffer from the east pad drives every register."""
    units = 1000
    lines, core, _, rows = header_and_rows(die_um, core_margin_um, units)
    name, width, height = PARTITION
    gap = 10.0
    stack_x = (core[0] + core[2] - width) / 2
    stack_y = (core[1] + core[3] - 4 * height - 3 * gap) / 2
    components = [f"- u_demod{index} {name} + FIXED ( {int(stack_x * units)} "
                  f"{int((stack_y + (3 - index) * (height + gap)) * units)} ) N ;" for index in range(4)]
    components += pads(die_um, pad_offset_um, units)

    east_x = stack_x + width + 10.0
    west_x = core[0] + 10.0
    logic_x = west_x if logic_west else east_x + 20.0
    first_row = (rows - registers) // 2
    nets = ["- clock ( pad_east p2c ) ( clock_buffer A ) ;"]
    clock = ["( clock_buffer X )"]
    components.append(f"- clock_buffer {LOGIC[1]} + PLACED ( {int(east_x * units)} "
                      f"{int((core[1] + (first_row - 1) * SITE_UM[1]) * units)} ) N ;")
    for index in range(registers):
        y = int((core[1] + (first_row + index) * SITE_UM[1]) * units)
        register = f"u_host_path.stage_reg[{index}]"
        mix, buffer = f"_{2 * index + 1}_", f"_{2 * index + 2}_"
        components.append(f"- {register} {REGISTER} + PLACED ( {int(east_x * units)} {y} ) N ;")
        components.append(f"- {mix} {LOGIC[0]} + PLACED ( {int(logic_x * units)} {y} ) N ;")
        components.append(f"- {buffer} {LOGIC[1]} + PLACED ( {int((logic_x + 5.0) * units)} {y} ) N ;")
        nets.append(f"- stage_{index} ( {register} Q ) ( {mix} B ) ( _{2 * ((index + 1) % registers) + 1}_ A ) ;")
        nets.append(f"- mixed_{index} ( {mix} X ) ( {buffer} A ) ;")
        nets.append(f"- next_{index} ( {buffer} X ) ( {register} D ) ;")
        clock.append(f"( {register} CLK )")
    nets.append("- core_clock " + " ".join(clock) + " ;")

    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + component for component in components]
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    lines += ["    " + net for net in nets]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"
