# Release 1.2 wiring spliced into the patched database

import json
import re
import sys

import odb
import openroad

patched_odb, changed_json, routed_def, out_odb = sys.argv[1:5]
db = openroad.get_db()
odb.read_db(db, patched_odb)
block = db.getChip().getBlock()
tech = db.getTech()
changed = json.load(open(changed_json))["changed_nets"]


def fail(message):
    print(f"metal_1_2: {message}")
    sys.exit(1)


# Read the changed nets' entries from the NETS section of the routed DEF
text = open(routed_def).read()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if section is None:
    fail(f"{routed_def} has no NETS section")
entries = {}
for entry in section.group(1).split(";"):
    tokens = entry.split()
    if len(tokens) >= 2 and tokens[0] == "-":
        entries[tokens[1]] = tokens
missing = [name for name in changed if name not in entries]
if missing:
    fail(f"changed nets missing from {routed_def}: {missing}")


# Encode one net's routing statements: ROUTED layer (x y [ext]) via RECT (...) NEW layer ...
def encode(net, tokens):
    if "+" not in tokens:
        return 0
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = tokens.index("+")
    segments = 0
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword != "ROUTED":
                if keyword in ("FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    fail(f"net {net.getName()}: unexpected wiring kind {keyword}")
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                continue
            token = "NEW"
        if token == "NEW":
            layer = tech.findLayer(tokens[index + 1])
            if layer is None:
                fail(f"net {net.getName()}: unknown layer {tokens[index + 1]}")
            encoder.newPath(layer, "ROUTED")
            index += 2
            continue
        if token == "(":
            values = tokens[index + 1:tokens.index(")", index)]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            segments += 1
            index = tokens.index(")", index) + 1
            continue
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            encoder.addRect(*values)
            index += 7
            continue
        if token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            fail(f"net {net.getName()}: {token} in its routing, which this splice does not carry")
        via = tech.findVia(token)
        if via is not None:
            encoder.addTechVia(via)
        else:
            via = block.findVia(token)
            if via is None:
                fail(f"net {net.getName()}: unknown via {token}")
            encoder.addVia(via)
        index += 1
    encoder.end()
    return segments


total = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched database")
    if net.getWire() is not None:
        fail(f"net {name} already has a wire in the patched database")
    points = encode(net, entries[name])
    if points == 0:
        fail(f"net {name} has no routing in {routed_def}")
    length = net.getWire().getLength() / block.getDbUnitsPerMicron()
    total += length
    print(f"metal_1_2: {name}: {length:.1f} um of wire")
print(f"metal_1_2: {len(changed)} nets spliced, {total:.0f} um of wire in all")
odb.write_db(db, out_odb)
