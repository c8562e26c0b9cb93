"""Deliberate fault: 3,000 extra sg13g2_buf_16 cells, which lift the starting utilization past 54%.

Run inside OpenROAD's Python:
    openroad -exit -no_init -no_splash -python tests/floorplan_fault/crowd_core.py GOOD.odb FAULT.odb
"""

import sys

import odb

good, fault = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()

master = database.findMaster("sg13g2_buf_16")
if master is None:
    sys.exit("sg13g2_buf_16 not found")
for index in range(3000):
    odb.dbInst.create(block, master, f"crowd_buffer_{index}")
print(f"Added 3000 {master.getName()} cells", flush=True)

odb.write_db(database, fault)
print(f"Wrote {fault}", flush=True)
