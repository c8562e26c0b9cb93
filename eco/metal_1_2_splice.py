# Release 1.2 wiring spliced into the patched database

import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routes  # noqa: E402

patched_odb, spares_json, routed_def, out_odb = sys.argv[1:5]
db = openroad.get_db()
odb.read_db(db, patched_odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
report = json.load(open(spares_json))


def fail(message):
    print(f"metal_1_2: {message}")
    sys.exit(1)


def find_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched database")
    return net


try:
    nets = report["routed_nets"] + report["released"]
    routed = def_routes.read_nets(open(routed_def).read(), set(nets))
except def_routes.RouteError as error:
    fail(str(error))

# Give each routed net the wire that the scratch session found
added = 0.0
for name in nets:
    net = find_net(name)
    if name in report["released"]:
        odb.dbWire_destroy(net.getWire())
    if net.getWire() is not None:
        fail(f"net {name} already has a wire in the patched database")
    if name not in routed or not routed[name]["paths"]:
        fail(f"net {name} has no routing in {routed_def}")
    def_routes.encode(net, routed[name], tech, block)
    length = net.getWire().getLength() / dbu
    added += length
    print(f"metal_1_2: {name}: {length:.1f} um of wire")

print(f"metal_1_2: {len(report['routed_nets'])} changed nets and {len(report['released'])} released neighbours "
      f"({', '.join(report['released']) or 'none'}) routed with {added:.0f} um of wire; "
      f"{report['router_violations']} router violations and {report['antenna_violations']} antenna violations left")
if report["router_violations"] or report["antenna_violations"]:
    print("metal_1_2: the router left violations on the changed nets, which sign-off's rule decks will show")
odb.write_db(db, out_odb)
