"""Pin moved off its edge"""

import sys
from pathlib import Path

import odb

if len(sys.argv) != 5:
    sys.exit("usage: move_pin.py GOOD.odb MOVED.odb PORT OFFSET_UM")
source, target, port, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Read the good database
database = odb.dbDatabase.create()
if not Path(source).is_file() or odb.read_db(database, source) is None:
    sys.exit(f"cannot read {source}")
block = database.getChip().getBlock()
bterm = block.findBTerm(port)
if bterm is None:
    sys.exit(f"no port {port}")

# Replace the pin's shape by one shifted west into the die
shift = int(round(offset * block.getDbUnitsPerMicron()))
for bpin in bterm.getBPins():
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    moved.setPlacementStatus("PLACED")
    for layer, x_min, y_min, x_max, y_max in boxes:
        odb.dbBox.create(moved, layer, x_min - shift, y_min, x_max - shift, y_max)
        print(f"{port}: {layer.getName()} box moved {offset} um west", flush=True)

odb.write_db(database, target)
print(f"wrote {target}", flush=True)
