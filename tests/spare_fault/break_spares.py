"""Deliberate spare cell faults"""

import argparse
import json
import re
import sys

import odb

parser = argparse.ArgumentParser(prog="break_spares.py")
parser.add_argument("good")
parser.add_argument("output")
parser.add_argument("--fault", dest="kind", choices=("group", "float", "retie", "extra", "unlisted"), required=True,
                    help="group: remove one whole group; float: take one gate input off its lo net;"
                         " retie: put a used spare's first listed input back on its tie; extra: move an unlisted"
                         " input of a used gate onto a design net; unlisted: wire a free gate of a used group")
parser.add_argument("--used", help="the change's report of used spares, which the last three faults need")
arguments = parser.parse_args(sys.argv[1:])
if arguments.kind in ("retie", "extra", "unlisted") and not arguments.used:
    sys.exit(f"--fault {arguments.kind} needs --used")

# Read the database
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.good) is None:
    sys.exit(f"cannot read {arguments.good}")
block = database.getChip().getBlock()

# Pick the first group in column and row order
keys = set()
for inst in block.getInsts():
    match = re.match(r"^spare_(\d+)_(\d+)_", inst.getName())
    if match:
        keys.add((int(match.group(1)), int(match.group(2))))
if not keys:
    sys.exit("the database has no spare group")
column, row = min(keys)
stem = f"spare_{column}_{row}"


def move(inst, pin, net):
    """Connect a pin of a dont_touch spare to a net, with dont_touch lifted for the edit."""
    iterm = inst.findITerm(pin)
    if iterm is None or net is None:
        sys.exit(f"cannot connect {inst.getName()}/{pin}")
    old = iterm.getNet()
    held = [item for item in (inst, old, net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)
    return old.getName() if old is not None else "nothing"


# Read the used spares and their listed inputs
if arguments.used:
    with open(arguments.used) as handle:
        report = json.load(handle)
    if not report["nets"]:
        sys.exit(f"{arguments.used} lists no connection")
    listed_pins = {(entry["spare"], entry["pin"]) for entry in report["nets"]}
    used_names = [entry["spare"] for entry in report["spares"]]

# Lift dont_touch before the edit, since odb refuses to change a dont_touch instance or net
if arguments.kind == "group":
    nets = [net for net in (block.findNet(f"{stem}_{kind}") for kind in ("lo", "hi")) if net is not None]
    for net in nets:
        net.setDoNotTouch(False)
    members = [inst for inst in block.getInsts() if inst.getName().startswith(stem + "_")]
    for inst in members:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in nets:
        odb.dbNet.destroy(net)
    print(f"Removed group {stem}: {len(members)} instances and its tie nets", flush=True)
elif arguments.kind == "retie":
    entry = report["nets"][0]
    inst = block.findInst(entry["spare"])
    tie = block.findNet(entry["was"])
    if inst is None or tie is None or inst.findITerm(entry["pin"]) is None:
        sys.exit(f"no {entry['spare']}/{entry['pin']} or no {entry['was']}")
    left = move(inst, entry["pin"], tie)
    print(f"Put {entry['spare']}/{entry['pin']} back from {left} on {entry['was']}", flush=True)
elif arguments.kind == "extra":
    # Take the first used gate with a tied input that the file leaves on its tie
    target = None
    for entry in report["nets"]:
        inst = block.findInst(entry["spare"])
        if inst is None or re.search(r"_flop_\d+$", entry["spare"]):
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if (iterm.isInputSignal() and net is not None and re.match(r"^spare_\d+_\d+_(lo|hi)$", net.getName())
                    and (entry["spare"], pin) not in listed_pins):
                target = (inst, pin, entry["net"])
                break
        if target:
            break
    if target is None:
        sys.exit(f"no used gate in {arguments.used} keeps a tied input")
    inst, pin, name = target
    left = move(inst, pin, block.findNet(name))
    print(f"Moved {inst.getName()}/{pin} from {left} onto {name}", flush=True)
elif arguments.kind == "unlisted":
    # Wire a free inverter or buffer of the first used group to that group's first listed net
    entry = report["nets"][0]
    group = next(spare["group"] for spare in report["spares"] if spare["spare"] == entry["spare"])
    free = [inst for inst in block.getInsts()
            if re.match(rf"^{group}_(inv|buf)_\d+$", inst.getName()) and inst.getName() not in used_names]
    if not free:
        sys.exit(f"{group} has no free inverter or buffer")
    inst = min(free, key=lambda inst: inst.getName())
    left = move(inst, "A", block.findNet(entry["net"]))
    print(f"Moved free spare {inst.getName()}/A from {left} onto {entry['net']}", flush=True)
else:
    inst = block.findInst(f"{stem}_nand2_0")
    net = block.findNet(f"{stem}_lo")
    if inst is None or net is None or inst.findITerm("B") is None:
        sys.exit(f"{stem} has no nand2_0 on {stem}_lo")
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    inst.findITerm("B").disconnect()
    inst.setDoNotTouch(True)
    net.setDoNotTouch(True)
    print(f"Took {stem}_nand2_0/B off {stem}_lo", flush=True)

odb.write_db(database, arguments.output)
print(f"Wrote {arguments.output}", flush=True)
