# Read back the GDS

import pya

# Take the paths that klayout's -rd options define
path, lef_path = gds, lef  # noqa: F821
top_name = "mer_analyzer"

# Read the layout
layout = pya.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
print(f"views-check: GDS top cells {tops}")
if tops != [top_name]:
    raise RuntimeError(f"views-check: FAIL the GDS's top cell is not {top_name} alone")
top = layout.cell(top_name)

# Compare the extent with the LEF's size
with open(lef_path) as lef:
    size = next(line.split() for line in lef if line.strip().startswith("SIZE "))
width, height = float(size[1]), float(size[3])
box = top.dbbox()
print(f"views-check: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, LEF size {width} by {height} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    raise RuntimeError("views-check: FAIL the GDS extent differs from the LEF's size")

# Count shapes on TopMetal2 (GDS layer 134), which the abstract leaves free
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != 134:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    counts[info.datatype] = count
print(f"views-check: GDS shapes on TopMetal2 by datatype: {counts}")
if any(counts.values()):
    raise RuntimeError("views-check: FAIL the GDS has shapes on TopMetal2")
print("views-check: GDS passes")
