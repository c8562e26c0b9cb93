"""Deliberate fault: the flop behind one output port loses its reset.

    python3 tests/four_state_fault/unreset_flop.py NETLIST.v PORT FAULT.v

The port is followed back through buffers and plain assigns to the flop that
drives it, and that flop's RESET_B is tied to 1'b1 in the copy.
"""

import re
import sys

netlist_path, port, fault_path = sys.argv[1:4]
text = open(netlist_path).read()

# Escaped identifiers end at whitespace, so keep it out of the names
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|1'b[01])\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)

drivers = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2), match.group(3)
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins, match)
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = name
assigns = dict(assign_pattern.findall(text))

# Follow the port back to its flop
net = port
path = []
flop = None
for _ in range(16):
    if net in assigns:
        net = assigns[net]
        path.append(f"assign {net}")
        continue
    if net not in drivers:
        sys.exit(f"no driver found for net {net} (path from {port}: {path})")
    name = drivers[net]
    cell, pins, _ = instances[name]
    path.append(f"{cell} {name}")
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        net = pins["A"]
        continue
    if "RESET_B" in pins:
        flop = name
    break
if flop is None:
    sys.exit(f"{port} is not driven by a flop with a reset through buffers: {' <- '.join(path)}")

cell, pins, match = instances[flop]
if pins["RESET_B"] == "1'b1":
    sys.exit(f"{flop} has no reset already")
print(f"{port} <- {' <- '.join(path)}")
print(f"tying RESET_B of {flop} ({cell}) high, was {pins['RESET_B']}")

# Rewrite that one instance
statement = match.group(0)
edited = re.sub(r"\.RESET_B\(\s*" + re.escape(pins["RESET_B"]) + r"\s*\)", ".RESET_B(1'b1)", statement, count=1)
if edited == statement:
    sys.exit(f"could not edit RESET_B of {flop}")
text = text[:match.start()] + edited + text[match.end():]
open(fault_path, "w").write(text)
print(f"wrote {fault_path}")
