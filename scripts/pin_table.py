"""Pin-order tables"""

import argparse
import collections
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Port groups in table order: title, edge, name pattern
GROUPS = [
    ("Subcarrier stream", "notch", re.compile(r"sc_")),
    ("Result stream", "south", re.compile(r"res_")),
    ("APB, clocks, resets and scan", "west", re.compile(r"apb_|core_clk$|core_rst_n$|scan_|test_mode$")),
]
EDGE_NAMES = {
    "notch": "the notch's vertical edge",
    "south": "the south edge",
    "west": "the west edge",
}

# Kit cells that carry a clock on to further loads
CLOCK_PASSING = re.compile(r"sg13g2_(buf|inv|slgcp)_\d+$")
# Roles by instance name. A tree buffer's name holds its net's name, separators and all, so a
# role is matched after any separator rather than on the leaf name.
CLOCK_ROLES = [
    (re.compile(r"(^|[./])clkbuf_"), "tree buffer"),
    (re.compile(r"(^|[./])delaybuf_"), "latency buffer"),
    (re.compile(r"(^|[./])(wire|max_length)\d"), "repair buffer"),
    (re.compile(r"(^|[./])eco_clock_buffer_"), "ECO clock buffer"),
    (re.compile(r"(^|[./])sram_clkbuf_"), "SRAM clock lead buffer"),
    (re.compile(r"(^|[./])clkload\d"), "dummy load"),
]
ROLE_ORDER = ["tree buffer", "latency buffer", "repair buffer", "ECO clock buffer",
              "SRAM clock lead buffer", "clock gate", "dummy load", "other"]
PIN_START = ".. pin-order-start"
PIN_END = ".. pin-order-end"
CLOCK_START = ".. clock-cells-start"
CLOCK_END = ".. clock-cells-end"


class PinTableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def interface_ports(path):
    """Port bits named by the Ports table of the interface document."""
    text = path.read_text()
    match = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if match is None:
        raise PinTableError(f"no Ports section in {path}")
    rows = re.split(r"\n   \* - ", match.group(1))[1:]
    if not rows or not rows[0].startswith("Port\n"):
        raise PinTableError(f"no header row in the Ports table of {path}")
    ports = {}
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) != 5 or not cells[2].isdigit():
            raise PinTableError(f"unparsed Ports row in {path}: {row.splitlines()[0]}")
        names = re.findall(r"``(\w+)``", cells[0])
        if not names or cells[1] not in ("in", "out"):
            raise PinTableError(f"unparsed Ports row in {path}: {row.splitlines()[0]}")
        width = int(cells[2])
        for name in names:
            bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
            for bit in bits:
                ports[bit] = "INPUT" if cells[1] == "in" else "OUTPUT"
    return ports


def die_edges(block):
    """The L's three outer edges that carry pins, in DBU."""
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) != 6:
        raise PinTableError(f"die outline has {len(points)} corners, an L has 6")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        raise PinTableError("die outline is not an L")
    left, notch_x, right = xs
    bottom, notch_y, top = ys
    if (notch_x, top) not in points or (notch_x, notch_y) not in points or (right, top) in points:
        raise PinTableError("die outline is not notched at the north-east corner")
    # Edge: axis across it, position, span along it, and the box side that lies on it
    return {
        "notch": ("x", notch_x, notch_y, top, "max"),
        "south": ("y", bottom, left, right, "min"),
        "west": ("x", left, bottom, top, "min"),
        "origin": (left, bottom),
    }


def on_edge(box, edge):
    """Whether a pin box lies on an edge from inside the die and within its span."""
    axis, position, low, high, side = edge
    if axis == "x":
        across = box.xMax() if side == "max" else box.xMin()
        along = (box.yMin(), box.yMax())
    else:
        across = box.yMax() if side == "max" else box.yMin()
        along = (box.xMin(), box.xMax())
    return across == position and low <= along[0] and along[1] <= high


def signal_pins(block, ports, edges, dbu):
    """Rows of every signal pin, by group, and the misses found."""
    misses = []
    rows = {title: [] for title, _, _ in GROUPS}
    origin_x, origin_y = edges["origin"]
    found = set()
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found.add(name)
        if name not in ports:
            misses.append(f"{name} is in the database but not in the interface")
            continue
        groups = [(title, edge) for title, edge, pattern in GROUPS if pattern.match(name)]
        if len(groups) != 1:
            misses.append(f"{name} belongs to {len(groups)} tables")
            continue
        title, edge_name = groups[0]
        if bterm.getIoType() != ports[name]:
            misses.append(f"{name} is {bterm.getIoType().lower()} in the database, {ports[name].lower()} in the interface")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            misses.append(f"{name} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        if box.getTechLayer() is None:
            misses.append(f"{name} has no layer")
            continue
        if not on_edge(box, edges[edge_name]):
            misses.append(f"{name} is off {EDGE_NAMES[edge_name]} (box {box.xMin() / dbu:.3f}, "
                          f"{box.yMin() / dbu:.3f} to {box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f} um)")
            continue
        axis = edges[edge_name][0]
        centre_x = (box.xMin() + box.xMax()) / 2 - origin_x
        centre_y = (box.yMin() + box.yMax()) / 2 - origin_y
        rows[title].append({
            "name": name,
            "direction": "in" if ports[name] == "INPUT" else "out",
            "layer": box.getTechLayer().getName(),
            "width": box.getDX() / dbu,
            "height": box.getDY() / dbu,
            "x": centre_x / dbu,
            "y": centre_y / dbu,
            "along": centre_y if axis == "x" else centre_x,
        })
    for name in sorted(set(ports) - found):
        misses.append(f"{name} of the interface has no pin")
    for title in rows:
        rows[title].sort(key=lambda row: row["along"])
    return rows, misses


def supply_pins(block, dbu):
    """One row a supply port: layer, stripe count, width and pitch."""
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise PinTableError(f"supply port {plain(bterm.getName())} has no pin shape")
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        widths = sorted({min(box.getDX(), box.getDY()) / dbu for box in boxes})
        centres = sorted((box.xMin() + box.xMax()) / 2 / dbu for box in boxes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append({
            "name": plain(bterm.getName()),
            "use": bterm.getSigType().lower(),
            "layer": ", ".join(layers),
            "count": len(boxes),
            "width": ", ".join(f"{width:.2f}" for width in widths),
            "first": centres[0],
            "pitch": ", ".join(f"{pitch:.2f}" for pitch in pitches) if pitches else "",
        })
    return sorted(rows, key=lambda row: row["name"])


def clock_role(inst):
    if inst.getMaster().getName().startswith("sg13g2_slgcp_"):
        return "clock gate"
    name = plain(inst.getName())
    for pattern, role in CLOCK_ROLES:
        if pattern.search(name):
            return role
    return "other"


def clock_cells(block):
    """Cells of the clock network by role and master, and its sinks by master."""
    cells = collections.Counter()
    sinks = collections.Counter()
    seen_nets = set()
    seen_insts = set()
    pending = []
    for name in ("core_clk", "apb_clk"):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise PinTableError(f"clock port {name} has no net")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or not CLOCK_PASSING.match(master.getName()):
                sinks[master.getName()] += 1
                continue
            if inst.getId() in seen_insts:
                continue
            seen_insts.add(inst.getId())
            cells[(clock_role(inst), master.getName())] += 1
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    if not cells:
        raise PinTableError("no cell found on the clock network")
    return cells, sinks


def cell_order(item):
    (role, master), _ = item
    drive = re.search(r"_(\d+)$", master)
    return ROLE_ORDER.index(role), re.sub(r"_\d+$", "", master), int(drive.group(1)) if drive else 0


def simple_table(headers, rows):
    """A reStructuredText simple table, columns as wide as their longest entry."""
    columns = list(zip(headers, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pitch_range(rows):
    along = [row["along"] for row in rows]
    steps = [b - a for a, b in zip(along, along[1:])]
    return min(steps), max(steps)


def write_tables(output, database, rows, supplies, cells, sinks, dbu):
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {database}.",
        ".. Do not edit. Run the target again after the database changes.",
        "",
        PIN_START,
        "",
    ]

    # Signal pins by edge
    for title, edge_name, _ in GROUPS:
        group = rows[title]
        axis = "y" if edge_name in ("notch", "west") else "x"
        low, high = pitch_range(group)
        first, last = group[0][axis], group[-1][axis]
        lines += [
            title,
            "^" * len(title),
            "",
            f"{len(group)} pins on {EDGE_NAMES[edge_name]}, listed by rising {axis}. Centres run from "
            f"{axis} = {first:.3f} to {last:.3f} um, {low / dbu:.2f} to {high / dbu:.2f} um apart.",
            "",
        ]
        table = [(index + 1, f"``{row['name']}``", row["direction"], row["layer"],
                  f"{row['width']:.3f}", f"{row['height']:.3f}", f"{row['x']:.3f}", f"{row['y']:.3f}")
                 for index, row in enumerate(group)]
        lines += simple_table(["Order", "Port", "Dir", "Layer", "Width (um)", "Height (um)", "x (um)", "y (um)"], table)
        lines.append("")

    # Supply pins
    lines += [
        "Supply pins",
        "^^^^^^^^^^^",
        "",
        "The supply ports belong to no edge. Each is a set of stripes over the whole L. The x of the first "
        "stripe's centre is given.",
        "",
    ]
    table = [(f"``{row['name']}``", row["use"], row["layer"], row["count"], row["width"],
              f"{row['first']:.3f}", row["pitch"]) for row in supplies]
    lines += simple_table(["Port", "Use", "Layer", "Stripes", "Width (um)", "First x (um)", "Pitch (um)"], table)
    lines += ["", PIN_END, "", CLOCK_START, ""]

    # Clock network
    table = [(role, f"``{master}``", count) for (role, master), count in sorted(cells.items(), key=cell_order)]
    table.append(("total", "", sum(cells.values())))
    lines += simple_table(["Role", "Cell", "Count"], table)
    lines += ["", "Loads where the clock network ends:", ""]
    table = [(f"``{master}``", count) for master, count in sorted(sinks.items())]
    lines += simple_table(["Cell", "Clock pins"], table)
    lines += ["", CLOCK_END, ""]

    output.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Pin-order tables of the MER analyzer")
    parser.add_argument("database", help="routed database (.odb)")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--name", help="database name written into the output, the path by default")
    arguments = parser.parse_args()

    # Read the database
    print(f"reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    if not Path(arguments.database).is_file() or odb.read_db(database, arguments.database) is None:
        print(f"FAIL  cannot read {arguments.database}")
        return 1
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    try:
        # Read the ports and the outline
        ports = interface_ports(Path(arguments.interface))
        print(f"interface: {len(ports)} port bits", flush=True)
        edges = die_edges(block)

        # Sort the pins onto their edges
        rows, misses = signal_pins(block, ports, edges, dbu)
        for miss in misses:
            print(f"FAIL  {miss}", flush=True)
        for title, edge_name, _ in GROUPS:
            print(f"{title}: {len(rows[title])} pins on {EDGE_NAMES[edge_name]}", flush=True)
            if not rows[title]:
                misses.append(f"no pin on {EDGE_NAMES[edge_name]}")
        supplies = supply_pins(block, dbu)
        print(f"supply: {', '.join(row['name'] for row in supplies)}", flush=True)
        if not supplies:
            misses.append("no supply port")

        # Count the clock network
        cells, sinks = clock_cells(block)
        print(f"clock network: {sum(cells.values())} cells, {sum(sinks.values())} loads", flush=True)
    except PinTableError as error:
        print(f"FAIL  {error}")
        return 1

    if misses:
        print(f"FAIL  {len(misses)} misses, {arguments.output} left as it was")
        return 1
    write_tables(Path(arguments.output), arguments.name or arguments.database, rows, supplies, cells, sinks, dbu)
    print(f"PASS  every port on its edge, tables written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
