# Release 1.2 routing of the changed nets alone

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routes  # noqa: E402

# The router mends violations by moving other nets' wires, clock trunks too, whatever their wire
# type or dont_touch says. Here every net but the changed ones becomes a special net whose shapes
# are special wires, which the router treats as fixed. This runs from the patched DEF in a
# session of its own, because the same on a database read from .odb crashed the router.
patched_def = os.environ["METAL_PATCHED_DEF"]
changed_json = os.environ["METAL_SPARES"]
routed_def = os.environ["METAL_ROUTED_DEF"]
threads = os.environ["NUM_CORES"]

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
report = json.load(open(changed_json))
report["released"] = sorted(set(report["released"]) | set(report.get("release_next", [])))
changed = set(report["routed_nets"]) | set(report["released"])


def fail(message):
    print(f"metal_1_2: {message}")
    sys.exit(1)


# Run a command, and stop on its error, which evalTclString only prints
def tcl(command):
    print(f"metal_1_2: {command}")
    if design.evalTclString(f"catch {{{command}}} ::metal_message") != "0":
        fail(f"{command.split()[0]} failed: {design.evalTclString('set ::metal_message')}")
    return design.evalTclString("set ::metal_message")


# Keep only a window around the changed nets' pins, since the router's iterations walk every
# region of the die and took over a minute each on the whole block
margin = int(float(os.environ.get("METAL_WINDOW_UM", "40")) * block.getDbUnitsPerMicron())
xs, ys = [], []
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is missing from the DEF")
    for it in net.getITerms():
        box = it.getInst().getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
window = odb.Rect(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
print(f"metal_1_2: routing window ({window.xMin() / 1000:.1f}, {window.yMin() / 1000:.1f}) to "
      f"({window.xMax() / 1000:.1f}, {window.yMax() / 1000:.1f}) um")


def outside(box):
    return box.xMax() < window.xMin() or box.xMin() > window.xMax() or box.yMax() < window.yMin() or box.yMin() > window.yMax()


# Drop the cells outside the window
dropped = 0
for inst in list(block.getInsts()):
    if outside(inst.getBBox()):
        odb.dbInst_destroy(inst)
        dropped += 1


# Hold every other net: its shapes inside the window become special wires. The shapes come from
# the DEF, since the database's path iterator leaves out the wires' patch rectangles.
entries = def_routes.read_nets(open(patched_def).read())
tech_db = block.getDb().getTech()

held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        entry = entries.get(name)
        if entry is None:
            fail(f"net {name} has a wire but no routing in the DEF")
        swire = odb.dbSWire_create(net, "ROUTED")
        for path in entry["paths"]:
            for shape in def_routes.path_shapes(path, tech_db, block, entry["rule"]):
                if shape[0] == "box":
                    if outside(odb.Rect(*shape[2:6])):
                        continue
                    odb.dbSBox_create(swire, shape[1], *shape[2:6], "NONE")
                else:
                    odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

print(f"metal_1_2: {held} nets held as special wiring ({shapes} shapes in the window), {dropped} cells "
      f"outside the window dropped")


# Route the changed nets on the lowest layers, so that the masks above stay as they are
tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal {os.environ['METAL_BOTTOM_LAYER']}-{os.environ['METAL_TOP_LAYER']}")
end_iteration = os.environ.get("METAL_ROUTE_ITERATIONS", "20")
report_file = os.path.join(os.path.dirname(os.path.abspath(routed_def)), "metal_1_2_route_drc.rpt")
tcl("global_route -allow_congestion -verbose")
tcl(f"detailed_route -output_drc {report_file} -droute_end_iter {end_iteration} -verbose 1")

# Antennas on the new wires, which only a change of layers can mend here
antennas = int(tcl("check_antennas"))
print(f"metal_1_2: {antennas} antenna violations on the changed nets")
odb.write_def(block, routed_def)

# Read the router's markers. A held signal net in one of them is released for the next pass: the
# router picks its own access point on a pin, and on release 1.1's database two tie pins had
# theirs next to a held neighbour's wire end, whatever access the old wire had used. Clock and
# supply nets are never released.
markers = re.findall(r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                     open(report_file).read())
print(f"metal_1_2: {len(markers)} router violations, {len(report['released'])} neighbours released before this pass")
release = set()
for sources, x0, y0, x1, y1, layer in markers:
    names = re.findall(r"net:(\S+)", sources)
    print(f"metal_1_2:   {layer} ({x0}, {y0}) to ({x1}, {y1}): {', '.join(names)}")
    free = [name for name in names if name not in changed and block.findNet(name) is not None
            and block.findNet(name).getSigType() == "SIGNAL"]
    release.update(free)
report["router_violations"] = len(markers)
report["antenna_violations"] = antennas
report["release_next"] = sorted(release)
with open(changed_json, "w") as stream:
    json.dump(report, stream, indent=1)
if markers and release:
    print(f"metal_1_2: release {', '.join(sorted(release))} and route again")
