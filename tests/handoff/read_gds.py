# Run as: python3 read_gds.py GDS TOP LYP [--seal-ring | --outline WIDTH HEIGHT]
import re
import sys

import klayout.db as db


def seal_layer(properties):
    """The kit's EdgeSeal drawing layer from its layer properties."""
    text = open(properties).read()
    match = re.search(r"<name>EdgeSeal\.drawing</name>\s*<source>(\d+)/(\d+)", text)
    if match is None:
        sys.exit(f"gds: no EdgeSeal.drawing layer in {properties}")
    return int(match.group(1)), int(match.group(2))


path, top_name, properties = sys.argv[1:4]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: {path} has the top cells {tops}, not {top_name} alone")
top = layout.top_cell()
bounds = top.dbbox()
print(f"gds: {path} top cell {top_name}, {bounds.width():.2f} x {bounds.height():.2f} um")

if "--seal-ring" in sys.argv:
    number, datatype = seal_layer(properties)
    index = layout.find_layer(number, datatype)
    ring = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    ring.merge()
    polygons = list(ring.each())
    # The ring is one polygon round the die with the chip in its hole.
    if len(polygons) != 1 or polygons[0].holes() < 1:
        sys.exit(f"gds: no seal ring on EdgeSeal ({number}/{datatype}): {len(polygons)} merged polygons")
    box = polygons[0].bbox().to_dtype(layout.dbu)
    if box.width() < 0.95 * bounds.width() or box.height() < 0.95 * bounds.height():
        sys.exit(f"gds: the EdgeSeal ring {box} does not span the die {bounds}")
    print(f"gds: seal ring on EdgeSeal ({number}/{datatype}), {box.width():.2f} x {box.height():.2f} um")

if "--outline" in sys.argv:
    at = sys.argv.index("--outline")
    width, height = float(sys.argv[at + 1]), float(sys.argv[at + 2])
    if bounds.left < -0.01 or bounds.bottom < -0.01 or bounds.right > width + 0.01 or bounds.top > height + 0.01:
        sys.exit(f"gds: {top_name} {bounds} exceeds the abstract's {width} x {height} um outline")
    print(f"gds: {top_name} lies within the abstract's {width} x {height} um outline")
