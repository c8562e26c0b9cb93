# Release 1.2 connections on spare cells

import json
import os
import sys

import odb
import openroad

# The patch, as the resynthesized RTL differs from release 1.1's: each spare's role, its cell in
# the spare groups, its output net and its inputs. An input names a net of the start database, a
# net that an earlier spare drives, or "tie_hi" of the spare's own group. Inputs that are not
# named stay on their tie. "pin:CELL/PIN" names the signal on that pin, found at the root of its
# buffer tree (the core reset for the flop). "net:NAME" names one net exactly, where the other nets
# of its tree lose loads. The anchor is the cell whose position the spare is chosen nearest to.
#
# measurement_begins: symbol_begins & restart of the input stage, registered in a spare flop
# because the drop counters' clear takes 4.7 ns from the clear to the counters at the slow corner
# and symbol_begins arrives 7.7 ns after the edge. start_request is _0905_ (measure_start |
# start_pending, the B_N input of start_pending's next-state gate), ~stop_request is _0902_
# (nor2 of measure_stop and stop_pending), and symbol_begins is _0881_ and the buffer tree below it.
#
# register_not_id: register_index != 0, from address_sampled[5:2] (the flops' Q nets are
# map_host_word[3:0]). The read multiplexer's next state for bits 0 and 1 is then forced to
# the ID value 0x4D455202 whenever the index is 0. Bit 1 takes its 1 from eco_index_low_zero,
# which is 1 whenever the index is 0, so that no spare input joins a tie net.
PATCH = [
    # role                   cell      output                    inputs                                         anchor
    ("restart_nand",         "nand2",  "eco_restart_n",          {"A": "_0905_", "B": "_0902_"},                "u_sc_input.start_pending$_DFF_PN0_"),
    ("begins_inv",           "inv",    "eco_symbol_begins_n",    {"A": "_0881_"},                               "u_sc_input.start_pending$_DFF_PN0_"),
    ("begins_nor",           "nor2",   "eco_measurement_begins_d", {"A": "eco_restart_n", "B": "eco_symbol_begins_n"}, "u_sc_input.start_pending$_DFF_PN0_"),
    ("begins_flop",          "flop",   "eco_measurement_begins", {"D": "eco_measurement_begins_d", "RESET_B": "pin:u_sc_input.start_pending$_DFF_PN0_/RESET_B"}, "u_sc_input.start_pending$_DFF_PN0_"),
    ("clear_nor",            "nor2",   "eco_drop_clear_n",       {"A": "net:drop_count_clear", "B": "eco_measurement_begins"}, "u_result_stream/fanout7839"),
    ("clear_inv",            "inv",    "eco_drop_clear",         {"A": "eco_drop_clear_n"},                     "u_result_stream/fanout7839"),
    ("index_low_nor",        "nor2",   "eco_index_low_zero",     {"A": "map_host_word\\[0\\]", "B": "map_host_word\\[1\\]"}, "u_register_file.register_value_q\\[0\\]$_SDFF_PN0_"),
    ("index_high_nor",       "nor2",   "eco_index_high_zero",    {"A": "map_host_word\\[2\\]", "B": "map_host_word\\[3\\]"}, "u_register_file.register_value_q\\[0\\]$_SDFF_PN0_"),
    ("not_id_nand",          "nand2",  "eco_register_not_id",    {"A": "eco_index_low_zero", "B": "eco_index_high_zero"}, "u_register_file.register_value_q\\[0\\]$_SDFF_PN0_"),
    ("id_bit0_mux",          "mux2",   "eco_register_value_next0", {"S": "eco_register_not_id", "A1": "_0232_"},  "_3111_"),
    ("id_bit1_mux",          "mux2",   "eco_register_value_next1", {"S": "eco_register_not_id", "A0": "eco_index_low_zero", "A1": "_0231_"}, "_3102_"),
]

# Loads that move to a spare's output: the next-state inputs of the ID bits, and every functional
# load of the drop counters' clear. The clear's tree also feeds a scan chain (fanout7840 to
# u_register_file.direct_q/SCD), which stays on the command flop.
MOVES = [
    ("u_register_file.register_value_q\\[0\\]$_SDFF_PN0_", "D", "eco_register_value_next0"),
    ("u_register_file.register_value_q\\[1\\]$_SDFF_PN0_", "D", "eco_register_value_next1"),
]
CLEAR_ROOT = "drop_count_clear"
CLEAR_NET = "eco_drop_clear"

OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "flop": "Q"}
SPARE_SLOTS = {"nand2": ["nand2_0", "nand2_1"], "nor2": ["nor2_0", "nor2_1"], "inv": ["inv_0", "inv_1"],
               "mux2": ["mux2"], "flop": ["flop_0", "flop_1"]}
MAX_FANOUT = 8
SCAN_PINS = ("SCD", "SCE")

start_odb, out_odb, out_def, out_json = sys.argv[1:5]
db = openroad.get_db()
odb.read_db(db, start_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"metal_1_2: {message}")
    sys.exit(1)


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no cell {name} in the start database")
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the start database")
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [it for it in net.getITerms() if it.isInputSignal()]


def driver(net):
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    return drivers[0] if drivers else None


# Nets that carry one signal: the net and every net below it through non-inverting buffers
def buffer_tree(net):
    tree = [net]
    for current in tree:
        for it in loads(current):
            master = it.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf_") and not it.getInst().getName().startswith("spare_"):
                out = [o for o in it.getInst().getITerms() if o.isOutputSignal()][0].getNet()
                if out is not None:
                    tree.append(out)
    return tree


# Climb a buffer tree to its root
def tree_root(net):
    while True:
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        above = source.getInst().findITerm("A").getNet()
        if above is None:
            return net
        net = above


def signal_net(signal):
    if signal.startswith("net:"):
        return find_net(signal[4:])
    if not signal.startswith("pin:"):
        return find_net(signal)
    inst, pin = signal[4:].rsplit("/", 1)
    net = find_inst(inst).findITerm(pin).getNet()
    if net is None:
        fail(f"{signal[4:]} has no net")
    return tree_root(net)


# Pick the net of a signal's tree that has room for a load, lies near the spare and spans little,
# since the whole net is routed again
def tap(net, point):
    best = None
    for candidate in buffer_tree(net):
        if len(loads(candidate)) >= MAX_FANOUT:
            continue
        pins = [centre(it.getInst()) for it in candidate.getITerms()]
        reach = min(distance(point, pin) for pin in pins)
        span = max(x for x, _ in pins) - min(x for x, _ in pins) + max(y for _, y in pins) - min(y for _, y in pins)
        if best is None or reach + span < best[0]:
            best = (reach + span, candidate)
    if best is None:
        fail(f"every net of {net.getName()}'s tree has {MAX_FANOUT} loads")
    return best[1]


# Spare groups: group stem -> slot -> instance, with the group's tie nets
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    parts = name.split("_")
    stem = "_".join(parts[:3])
    groups.setdefault(stem, {})["_".join(parts[3:])] = inst
print(f"metal_1_2: {len(groups)} spare groups in the start database")

# Find the spare pins that other nets' wires cover on Metal1 or Metal2. Release 1.1's router
# passed over the open spares freely, and a changed net cannot reach a pin under a wire that
# stays where it is (the first trial left a short at a spare flop's Q under another net).
COVER_LAYERS = ("Metal1", "Metal2")
BIN = 10000
pin_bins = {}
for stem, slots in groups.items():
    for inst in slots.values():
        for it in inst.getITerms():
            if it.getSigType() in ("POWER", "GROUND"):
                continue
            box = it.getBBox()
            pin_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1):
                for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                    pin_bins.setdefault((bx, by), []).append((pin_box, inst.getName(), it))
covered = set()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            if shape.getTechLayer().getName() not in COVER_LAYERS:
                continue
            box = shape.getBox()
            for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1):
                for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                    for pin_box, name, it in pin_bins.get((bx, by), []):
                        if it.getNet() is not None and it.getNet().getName() == net.getName():
                            continue
                        if (box.xMin() < pin_box[2] and box.xMax() > pin_box[0]
                                and box.yMin() < pin_box[3] and box.yMax() > pin_box[1]):
                            covered.add((name, it.getMTerm().getName()))
print(f"metal_1_2: {len(covered)} spare pins lie under other nets' Metal1 or Metal2 wires")

# Choose the spares, nearest first to each role's anchor, among those whose pins are clear
used = {}
changed = set()
ties = {}
new_nets = {}
report = {"spares": [], "moves": [], "nets": []}
for role, cell, output, inputs, anchor in PATCH:
    point = centre(find_inst(anchor))
    choice = None
    for stem, slots in groups.items():
        for slot in SPARE_SLOTS[cell]:
            inst = slots.get(slot)
            if inst is None or inst.getName() in used:
                continue
            pins = [OUTPUT_PIN[cell]] + list(inputs)
            if any((inst.getName(), pin) in covered for pin in pins):
                continue
            reach = distance(point, centre(inst))
            if choice is None or reach < choice[0]:
                choice = (reach, stem, slot, inst)
    if choice is None:
        fail(f"no free spare {cell} for {role}")
    reach, stem, slot, inst = choice
    used[inst.getName()] = role
    x, y = centre(inst)
    print(f"metal_1_2: {role}: {inst.getName()} ({inst.getMaster().getName()}) at ({x / dbu:.1f}, {y / dbu:.1f}) um, "
          f"{reach / dbu:.0f} um from {anchor}")
    report["spares"].append({"role": role, "spare": inst.getName(), "group": stem, "cell": inst.getMaster().getName(),
                             "x_um": round(x / dbu, 2), "y_um": round(y / dbu, 2)})

    # Free the spare, then connect its output and the named inputs
    inst.setDoNotTouch(False)
    out_iterm = inst.findITerm(OUTPUT_PIN[cell])
    if out_iterm.getNet() is not None:
        fail(f"{inst.getName()}/{OUTPUT_PIN[cell]} is not open in the start database")
    net = odb.dbNet_create(block, output)
    if net is None:
        fail(f"net {output} exists already")
    new_nets[output] = net
    out_iterm.connect(net)
    changed.add(output)
    for pin, signal in inputs.items():
        iterm = inst.findITerm(pin)
        tie = iterm.getNet()
        if tie is None or not tie.getName().startswith(stem + "_"):
            fail(f"{inst.getName()}/{pin} is not on its group's tie")
        tie.setDoNotTouch(False)
        iterm.disconnect()
        ties.setdefault(tie.getName(), []).append(iterm.getBBox())
        if signal in new_nets:
            target = new_nets[signal]
        else:
            target = signal_net(signal) if signal.startswith("net:") else tap(signal_net(signal), centre(inst))
        iterm.connect(target)
        changed.add(target.getName())
        report["nets"].append({"spare": inst.getName(), "pin": pin, "net": target.getName(), "was": tie.getName()})
        print(f"metal_1_2:   {pin}: {tie.getName()} -> {target.getName()}")

# Move the loads
moves = [(find_inst(inst).findITerm(pin), target) for inst, pin, target in MOVES]
clear_root = find_net(CLEAR_ROOT)
for it in loads(clear_root):
    if it.getInst().getName() in used:
        continue
    out = [o for o in it.getInst().getITerms() if o.isOutputSignal()]
    below = out[0].getNet() if out and it.getInst().getMaster().getName().startswith("sg13g2_buf_") else None
    if below is not None and any(load.getMTerm().getName() in SCAN_PINS for load in loads(below)):
        moves += [(load, CLEAR_NET) for load in loads(below)
                  if load.getMTerm().getName() not in SCAN_PINS and load.getInst().getName() not in used]
    elif it.getMTerm().getName() not in SCAN_PINS:
        moves.append((it, CLEAR_NET))
for iterm, target in moves:
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(new_nets[target])
    changed.update([old.getName(), target])
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    report["moves"].append({"pin": name, "from": old.getName(), "to": target})
    print(f"metal_1_2: {name}: {old.getName()} -> {target}")

# Check the patched nets: one driver each, and the fanout limit
for name in sorted(changed):
    net = find_net(name)
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    if len(drivers) != 1 and not net.getBTerms():
        fail(f"net {name} has {len(drivers)} drivers after the patch")
    if len(loads(net)) > MAX_FANOUT:
        fail(f"net {name} has {len(loads(net))} loads after the patch")

# Keep the used spares and the tie nets untouchable again, as the later steps expect
for name in used:
    find_inst(name).setDoNotTouch(True)
for name in ties:
    find_net(name).setDoNotTouch(True)

# Destroy the changed nets' wires, tie nets too, which the scratch session routes again
for name in sorted(changed | set(ties)):
    wire = find_net(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

report["routed_nets"] = sorted(changed | set(ties))
report["released"] = []
report["changed_nets"] = report["routed_nets"]
print(f"metal_1_2: {len(used)} spares used, {len(report['moves'])} loads moved, {len(changed)} nets to route besides the ties, "
      f"{len(ties)} tie nets routed again")
odb.write_db(db, out_odb)
odb.write_def(block, out_def)
with open(out_json, "w") as stream:
    json.dump(report, stream, indent=1)
