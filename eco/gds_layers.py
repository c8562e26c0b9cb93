# GDS layers that differ between two layouts

import sys
import time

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


before, before_top = load(before_path)
after, after_top = load(after_path)
print(f"gds_layers: {before_path} ({before_top.name}) against {after_path} ({after_top.name})", flush=True)

# Compare every layer and datatype that either layout holds, flattened, by XOR
layers = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                {(info.layer, info.datatype) for info in after.layer_infos()})
lines = []
changed = 0
for layer, datatype in layers:
    start = time.time()
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    status = "differs" if not difference.is_empty() else "same"
    changed += status == "differs"
    line = f"{layer}/{datatype} {status} {difference.count()} polygons {area:.4f} um2"
    lines.append(line)
    print(f"gds_layers: {line} ({time.time() - start:.0f} s)", flush=True)

with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"gds_layers: {changed} of {len(layers)} layers differ")
