# GDS layers that differ between two layouts

import sys
import time
from collections import Counter

import klayout.db as db

if len(sys.argv) != 4:
    print("usage: gds_layers.py BEFORE.gds AFTER.gds REPORT.txt")
    sys.exit(2)
before_path, after_path, report_path = sys.argv[1:4]


# Read a layout and its top cell
def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


start = time.time()
before, before_top = load(before_path)
after, after_top = load(after_path)
print(f"gds_layers: {before_path} ({before_top.name}) against {after_path} ({after_top.name}), "
      f"read in {time.time() - start:.0f} s", flush=True)
if before.dbu != after.dbu:
    print(f"gds_layers: database units differ ({before.dbu} and {after.dbu})")
    sys.exit(1)


# Placed cells of the top cell: (cell name, transformation)
def placements(layout, top):
    found = []
    for instance in top.each_inst():
        for element in range(max(instance.size(), 1)):
            found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


# Compare the placed cells, then every cell's own shapes and the top cell's wiring layer by layer,
# without flattening: the cells are the kit's, and the change lies in the top cell's own shapes
# Placed cells that only one layout has, such as the via cells of changed wires, count on the
# layers that those cells draw on
lines = []
before_placed = Counter(placements(before, before_top))
after_placed = Counter(placements(after, after_top))
moved = (before_placed - after_placed) + (after_placed - before_placed)
placed_same = not moved
lines.append(f"placed cells {'same' if placed_same else 'differ'}: {sum(moved.values())} placements in one layout only")
print(f"gds_layers: {lines[-1]}", flush=True)
moved_on_layer = Counter()
for (name, _, _), count in moved.items():
    for layout in (before, after):
        cell = layout.cell(name)
        if cell is None:
            continue
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                moved_on_layer[(info.layer, info.datatype)] += count
        break

layers = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                {(info.layer, info.datatype) for info in after.layer_infos()})
names = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})
changed = 0
for layer, datatype in layers:
    before_index = before.find_layer(layer, datatype)
    after_index = after.find_layer(layer, datatype)
    differing_cells = []
    top_difference = None
    for name in names:
        regions = []
        for layout, index in ((before, before_index), (after, after_index)):
            cell = layout.cell(name)
            if cell is None or index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(cell.shapes(index)))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        if name == before_top.name:
            top_difference = difference
        else:
            differing_cells.append(name)
    placed = moved_on_layer[(layer, datatype)]
    if top_difference is None and not differing_cells and not placed:
        lines.append(f"{layer}/{datatype} same")
        continue
    changed += 1
    text = f"{layer}/{datatype} differs"
    if top_difference is not None:
        area = top_difference.area() * before.dbu * before.dbu
        text += f": top cell {top_difference.count()} polygons, {area:.4f} um2"
    if placed:
        text += f"; {placed} placed cells drawn on it in one layout only"
    if differing_cells:
        text += f"; cells {', '.join(differing_cells[:5])}" + (" and more" if len(differing_cells) > 5 else "")
    lines.append(text)
    print(f"gds_layers: {text}", flush=True)

with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"gds_layers: {changed} of {len(layers)} layers differ, placed cells {'same' if placed_same else 'differ'}, "
      f"{time.time() - start:.0f} s")
