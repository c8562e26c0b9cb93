#!/usr/bin/env python3
# Macro write pins against the asynchronous core reset

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

# Pins of each macro that must come from registers without asynchronous reset and constants
# The write enables must also read "no write" after the first clock edge in reset, and a
# read-only port must keep its write enable tied off.
MACROS = {
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": {
        "pins": ["A_MEN", "A_REN", "A_ADDR", "B_MEN", "B_WEN", "B_ADDR", "B_DIN", "B_BM"],
        "write": [("B_MEN", 0), ("B_WEN", 0)],
        "tied": [("A_WEN", 0)],
    },
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": {
        "pins": ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"],
        "write": [("A_WEN", 0)],
        "tied": [],
    },
}

ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
               "$adlatch", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch"}
RESET_NET = "core_rst_sync_n"


def fail(message):
    print(f"FAIL  macro pin check: {message}")
    sys.exit(1)


def run_yosys(script, log):
    with open(log, "w") as out:
        code = subprocess.call(["yosys", "-q", "-m", "slang", "-s", script], stdout=out, stderr=subprocess.STDOUT)
    if code != 0:
        with open(log) as text:
            print("".join(text.readlines()[-8:]), end="")
        fail(f"yosys exited with {code}, see {log}")


def read_list(path):
    files = []
    with open(path) as text:
        for line in text:
            line = line.split("#")[0].strip()
            if line:
                files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser(description="Fails when a macro's enable, address, data or mask pin "
                                     "depends, through logic, on a register with an asynchronous reset or "
                                     "on a top-level input, or when a write enable can still be active "
                                     "after the first clock edge in core reset.")
    parser.add_argument("--files", default="rtl/files_ihp.f", help="RTL file list (default rtl/files_ihp.f)")
    parser.add_argument("--lanes", type=int, default=0, help="LANES of the top level (default: the RTL's own)")
    parser.add_argument("--build", default="build/macro_pins", help="work folder")
    args = parser.parse_args()

    start = time.time()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    os.makedirs(args.build, exist_ok=True)
    if not shutil.which("yosys"):
        fail("yosys is not installed")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.files):
        fail(f"file list {args.files} is missing")

    # Read the RTL with the kit's cells and macros as black boxes
    libraries = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libraries += [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in MACROS]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"library {library} is missing")
    sources = read_list(args.files)
    for source in sources:
        if not os.path.isfile(source):
            fail(f"source {source} is missing")
    netlist = f"{args.build}/mer_analyzer.json"
    parameter = f" -G LANES={args.lanes}" if args.lanes else ""
    script = f"{args.build}/read.ys"
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        out.write(f"read_slang --top mer_analyzer{parameter} {' '.join(sources)}\n")
        out.write("hierarchy -top mer_analyzer\nproc\nflatten\nchformal -remove\nmemory\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    print(f"reading {len(sources)} files of {args.files}{' at LANES=' + str(args.lanes) if args.lanes else ''} with yosys")
    run_yosys(script, f"{args.build}/read.log")

    with open(netlist) as text:
        design = json.load(text)["modules"]["mer_analyzer"]
    cells = design["cells"]

    # Index drivers and names of every bit
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    bit_names = {}
    for name, net in design["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                if bit not in bit_names or (bit_names[bit].startswith("$") and not name.startswith("$")):
                    bit_names[bit] = label
    if RESET_NET not in design["netnames"]:
        fail(f"no net {RESET_NET} in the flattened design")

    def register_name(cell):
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        bits = cells[cell]["connections"].get("Q", [])
        names = sorted({bit_names.get(bit, "?").split("[")[0] for bit in bits if isinstance(bit, int)})
        return ",".join(names) or cell

    input_bits = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    input_bits[bit] = name

    # Walk back from a pin through logic to the registers
    # A kit cell in the way would hide what drives it, so it is reported instead. A top-level
    # input reached through logic alone, such as core_rst_n, moves the pin between edges.
    def registers_behind(bits):
        found = set()
        hidden = set()
        reached = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in input_bits:
                reached.add(input_bits[bit])
            cell = driver.get(bit)
            if cell is None:
                continue
            kind = cells[cell]["type"]
            if kind in ASYNC_TYPES or kind in SYNC_TYPES:
                found.add(cell)
                continue
            if not kind.startswith("$"):
                hidden.add(cell)
                continue
            directions = cells[cell].get("port_directions", {})
            for port, inputs in cells[cell]["connections"].items():
                if directions.get(port) == "input":
                    stack.extend(b for b in inputs if isinstance(b, int))
        return found, hidden, reached

    macros = [(name, cell) for name, cell in sorted(cells.items()) if cell["type"] in MACROS]
    if not macros:
        fail("no macro instance found")
    print(f"{len(macros)} macro instances, {len(cells)} cells in the flattened design")

    # Check every enable, address, data and mask pin
    failures = 0
    proofs = []
    print()
    print(f"{'macro':58} {'pin':7} {'registers':>9} {'async':>5} {'inputs':>6}  result")
    for name, cell in macros:
        pins = MACROS[cell["type"]]
        for pin in pins["pins"]:
            bits = cell["connections"][pin]
            registers, hidden, inputs = registers_behind(bits)
            reset = sorted(register_name(r) for r in registers if cells[r]["type"] in ASYNC_TYPES)
            tied = not any(isinstance(bit, int) for bit in bits)
            sourced = registers or tied
            result = "PASS" if sourced and not reset and not hidden and not inputs else "FAIL"
            print(f"{name:58} {pin:7} {len(registers):9} {len(reset):5} {len(inputs):6}  {result}")
            if result == "FAIL":
                failures += 1
            for register in reset:
                print(f"    asynchronous reset: {register}")
            for port in sorted(inputs):
                print(f"    top-level input through logic: {port}")
            for blocker in sorted(hidden):
                print(f"    behind kit cell {blocker} ({cells[blocker]['type']})")
            if not sourced:
                print("    no register found behind the pin")
        for pin, idle in pins["write"] + pins["tied"]:
            proofs.append((name, pin, idle, cell["connections"][pin]))

    # Prove that no write enable is active after the first edge in reset, whatever the registers held
    # In its first step sat leaves the output of every register without asynchronous reset free,
    # which stands for any content. A register with one reads its reset value in reset. The
    # second step follows one clock edge with the reset asserted.
    for number, (name, pin, idle, bits) in enumerate(proofs):
        if isinstance(bits[0], int):
            design["netnames"][f"pin_check_{number}"] = {"hide_name": 0, "bits": bits[:1], "attributes": {}}
    with open(netlist, "w") as out:
        json.dump({"modules": {"mer_analyzer": design}}, out)
    script = f"{args.build}/enables.ys"
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        out.write(f"read_json {netlist}\nhierarchy -top mer_analyzer\nasync2sync\n")
        # Cut out the kit's cells, so that the macro outputs and gated clocks are free
        out.write("delete t:RM_IHPSG13_* t:sg13g2_*\n")
        for number, (name, pin, idle, bits) in enumerate(proofs):
            if isinstance(bits[0], int):
                out.write(f"log PIN_CHECK {number}\n")
                out.write(f"sat -seq 2 -prove-skip 1 -set test_mode 0 -set {RESET_NET} 0 "
                          f"-prove pin_check_{number} {idle}\n")
    log = f"{args.build}/enables.log"
    print(f"\nproving {sum(isinstance(p[3][0], int) for p in proofs)} write enables with yosys sat")
    with open(log, "w") as out:
        code = subprocess.call(["yosys", "-m", "slang", "-s", script], stdout=out, stderr=subprocess.STDOUT)
    if code != 0:
        fail(f"yosys sat exited with {code}, see {log}")
    verdicts = {}
    current = None
    with open(log) as text:
        for line in text:
            if line.startswith("PIN_CHECK "):
                current = int(line.split()[1])
            elif current is not None and "SAT proof finished - no model found: SUCCESS" in line:
                verdicts[current] = "PASS"
            elif current is not None and "SAT proof finished - model found: FAIL" in line:
                verdicts[current] = "FAIL"

    print()
    print(f"{'macro':58} {'pin':7} {'edge 1 in reset':>15}  result")
    for number, (name, pin, idle, bits) in enumerate(proofs):
        if not isinstance(bits[0], int):
            value = bits[0]
            result = "PASS" if value == str(idle) else "FAIL"
            state = f"tied {value}"
        elif number in verdicts:
            result = verdicts[number]
            state = f"held {idle}" if result == "PASS" else "free"
        else:
            fail(f"no sat verdict for {name} {pin}, see {log}")
        print(f"{name:58} {pin:7} {state:>15}  {result}")
        failures += result == "FAIL"

    seconds = time.time() - start
    print()
    if failures:
        fail(f"{failures} pins depend on the reset's arrival or may write after the first edge in reset "
             f"({seconds:.0f} s)")
    print(f"PASS  macro pin check: {len(macros)} macros, no pin behind an asynchronous reset or a top-level "
          f"input, no write enable active after the first edge in reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
