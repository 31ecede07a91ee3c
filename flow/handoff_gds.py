import re
import sys

import klayout.db as db

level, gds, lef, counts = sys.argv[1:5]


def fail(message):
    print(f"handoff FAIL: {level} GDS: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}")
top = layout.top_cell()

# outline of the abstract
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(lef).read(), re.M)
box = top.dbbox()
outline = (box.left, box.bottom, box.right, box.top)
if not size or max(abs(a - b) for a, b in zip(outline, (0, 0, float(size[1]), float(size[2])))) > 0.001:
    fail(f"outline {box} against SIZE {size[1] if size else '?'} BY {size[2] if size else '?'} in {lef}")

# the kit's SRAM models have no layout, every other cell has
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.fullmatch(r"fake(ram|regfile)_.*", cell.name)]
if empty:
    fail(f"{len(empty)} empty cells, first {empty[:5]}")

instances = sum(inst.size() for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_"))
expected = int(open(counts).read().split()[1])
if instances != expected:
    fail(f"{instances} placed cells, the database has {expected}")
print(f"handoff PASS: {level} GDS: one top cell, {box.width():.2f} by {box.height():.2f} um as in the abstract, {instances} placed cells as in the database")
