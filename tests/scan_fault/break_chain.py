"""Break one scan chain of a netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "gate"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop position, 0 next to scan_in")
    parser.add_argument("--fault", choices=("enable", "data"), required=True,
                        help="enable: tie the flop's SCE to 0; data: move its SCD onto its own D net")
    arguments = parser.parse_args()

    # Find the flop at the position, counted from scan_in
    netlist = scan_chains.Netlist(arguments.netlist, arguments.models)
    flops, problem = netlist.trace(arguments.chain)
    if problem or arguments.position >= len(flops):
        print(f"chain {arguments.chain} has {len(flops)} flops{', ' + problem if problem else ''}: cannot break it")
        return 1
    name = flops[arguments.position]
    _, pins = netlist.instances[name]

    # Rewrite one pin of that instance
    text = Path(arguments.netlist).read_text()
    found = re.search(rf"\s{re.escape(name)}\s+\(", text)
    if not found:
        print(f"cannot find instance {name} in {arguments.netlist}")
        return 1
    start = found.start()
    end = text.find(";", start)
    if arguments.fault == "enable":
        pin, net = "SCE", "1'b0"
    else:
        pin, net = "SCD", pins["D"][0]
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^)]*)\)", lambda match: f".{pin}({net} )", text[start:end])
    if count != 1:
        print(f"instance {name} has {count} {pin} pins")
        return 1
    Path(arguments.output).write_text(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain}, flop {arguments.position} ({scan_chains.plain(name)}): {pin} now on {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
