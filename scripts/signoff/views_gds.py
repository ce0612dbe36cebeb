# GDS read back

import re
import sys

import klayout.db as db

design, gds, lef = sys.argv[1:4]
empty_allowed = re.compile(sys.argv[4])


def refuse(message):
    print(f"FAIL: views: {message}")
    sys.exit(1)


print(f"Reading the GDS {gds}")
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    refuse(f"{gds} does not read: {error}")

# Find the block as the only top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    refuse(f"the GDS has the top cells {tops}, not {design} alone")
top = layout.cell(design)

# Compare its extent with the LEF's outline
with open(lef) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.MULTILINE)
if not size:
    refuse(f"cannot read the outline from {lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    refuse(f"the GDS spans {box}, not the LEF's outline of {width} by {height} um")
print(f"top cell {design}, {box.width():.3f} by {box.height():.3f} um, {top.child_instances()} cell instances")

# Check that every cell below it has layout, but the memory macros
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
unexpected = [name for name in empty if not empty_allowed.fullmatch(name)]
if unexpected:
    refuse(f"{len(unexpected)} cells of the GDS are empty: {unexpected[:5]}")
print(f"{len(list(top.called_cells())) - len(empty)} cells with layout, and empty as the kit gives them: {', '.join(empty)}")
print("PASS: views: GDS")
