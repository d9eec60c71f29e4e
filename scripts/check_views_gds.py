"""GDS view read back: one top cell of the block's size, every cell drawn, fill in place.

klayout -zz -r scripts/check_views_gds.py -rd gds=GDS -rd lef=LEF -rd design=NAME -rd macros="M1 M2"
"""
import os
import re
import sys

import pya

failures = []


def report(item, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {text}")
    if not passed:
        failures.append(f"{item}: {text}")


def abort(text):
    print(f"views_gds: FAIL (cannot run) {text}")
    sys.exit(2)


for path in (gds, lef):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        abort(f"cannot read {path}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.MULTILINE)
if not size:
    abort(f"no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    abort(f"reading {gds}: {error}")

# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
report("top_cell", tops == [design], f"top cells {', '.join(tops)}")
top = layout.cell(design)
if top is None:
    abort(f"no cell {design}")
box = top.dbbox()
fits = abs(box.left) < 0.001 and abs(box.bottom) < 0.001 and abs(box.right - width) < 0.001 and abs(box.top - height) < 0.001
report("outline", fits, f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}); "
       f"the abstract {width:.3f} x {height:.3f} um")

# Cells: every master drawn but the memories, which the kit gives as abstracts only
counts = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    counts[name] = counts.get(name, 0) + 1
allowed_empty = set(macros.split())
empty = sorted(name for name in counts if layout.cell(name).is_empty() and name not in allowed_empty)
placed_empty = sorted(f"{name} x{counts[name]}" for name in counts if name in allowed_empty)
report("cells_drawn", not empty,
       f"{len(counts)} masters placed, {len(empty)} empty{' (' + ', '.join(empty[:5]) + ')' if empty else ''}; "
       f"memories without layout in the kit: {', '.join(placed_empty) if placed_empty else 'none'}")


def instances(prefix):
    return sum(count for name, count in counts.items() if name.startswith(prefix))


fill = instances("FILLER") + instances("DECAP")
report("fill", fill > 0, f"{instances('FILLER')} filler and {instances('DECAP')} decap cells, {instances('TAPCELL')} taps")

if failures:
    print(f"views_gds: FAIL ({len(failures)} items) {failures[0]}")
    sys.exit(1)
print("views_gds: PASS")
