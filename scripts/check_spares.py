"""Spare cell check"""

import argparse
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lines import check, results  # noqa: E402

# Tiles and their bar, as flow/spares.tcl cuts them
TILE = 200.0
MIN_FREE = 0.5
REACH = 20.0

# Cell in the name: master, pins on the group's lo net, pins on its hi net
SPARE_CELLS = {
    "tielo": ("sg13g2_tielo", (), ()),
    "tiehi": ("sg13g2_tiehi", (), ()),
    "inv_0": ("sg13g2_inv_2", ("A",), ()),
    "inv_1": ("sg13g2_inv_2", ("A",), ()),
    "nand2_0": ("sg13g2_nand2_1", ("A", "B"), ()),
    "nand2_1": ("sg13g2_nand2_1", ("A", "B"), ()),
    "nor2_0": ("sg13g2_nor2_1", ("A", "B"), ()),
    "nor2_1": ("sg13g2_nor2_1", ("A", "B"), ()),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), ()),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), ()),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), ()),
    "xor2": ("sg13g2_xor2_1", ("A", "B"), ()),
    "buf_4": ("sg13g2_buf_4", ("A",), ()),
    "flop_0": ("sg13g2_sdfrbpq_1", ("D", "SCD", "SCE"), ("RESET_B",)),
    "flop_1": ("sg13g2_sdfrbpq_1", ("D", "SCD", "SCE"), ("RESET_B",)),
}
FLOPS = ("flop_0", "flop_1")
TIES = {"tielo": ("lo", "L_LO"), "tiehi": ("hi", "L_HI")}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
CLOCK_PORT = "core_clk"
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"gcp")
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) length (\d+) first (\S+) last (\S+)$")


def plain(name):
    return name.replace("\\", "")


def tie_kind(cell, pin):
    _, low, high = SPARE_CELLS[cell]
    return "lo" if pin in low else "hi" if pin in high else None


def listed(misses, limit=6):
    text = "; ".join(misses[:limit])
    return text + (f" and {len(misses) - limit} more" if len(misses) > limit else "")


def inside_polygon(x, y, polygon):
    inside = False
    for (xi, yi), (xj, yj) in zip(polygon, polygon[-1:] + polygon[:-1]):
        if (yi > y) != (yj > y) and x < (xj - xi) * (y - yi) / (yj - yi) + xi:
            inside = not inside
    return inside


def free_area(tile, obstacles, polygon):
    """Area of a tile inside the core polygon and outside every obstacle, in dbu squared.

    The polygon's own corners join the grid, so that every grid cell lies wholly inside or
    wholly outside the L and its midpoint decides for all of it.
    """
    x0, y0, x1, y1 = tile
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in obstacles
               if a < x1 and c > x0 and b < y1 and d > y0]
    xs = sorted({x0, x1} | {v for box in clipped for v in (box[0], box[2])} | {x for x, _ in polygon if x0 < x < x1})
    ys = sorted({y0, y1} | {v for box in clipped for v in (box[1], box[3])} | {y for _, y in polygon if y0 < y < y1})
    area = 0
    for left, right in zip(xs, xs[1:]):
        middle_x = (left + right) / 2.0
        for bottom, top in zip(ys, ys[1:]):
            middle_y = (bottom + top) / 2.0
            if any(a < middle_x < c and b < middle_y < d for a, b, c, d in clipped):
                continue
            if inside_polygon(middle_x, middle_y, polygon):
                area += (right - left) * (top - bottom)
    return area


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# Read the database
parser = argparse.ArgumentParser(prog="check_spares.py")
parser.add_argument("database")
parser.add_argument("--chains", help="the flow's scan chain report")
parser.add_argument("--used", help="the change's report of the spares it uses (JSON)")
arguments = parser.parse_args(sys.argv[1:])
print(f"Checking the spare cells of {arguments.database}", flush=True)
database = odb.dbDatabase.create()
if not os.path.isfile(arguments.database):
    print(f"FAIL  database: {arguments.database} is missing", flush=True)
    sys.exit(1)
if odb.read_db(database, arguments.database) is None or database.getChip() is None:
    print(f"FAIL  database: cannot read {arguments.database}", flush=True)
    sys.exit(1)
block = database.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()
TILE_DBU = round(TILE * DBU)

# Collect the spare instances by group
groups = {}
strays = []
for inst in block.getInsts():
    name = plain(inst.getName())
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    if match is None:
        strays.append(name)
        continue
    column, row, cell = int(match.group(1)), int(match.group(2)), match.group(3)
    groups.setdefault((column, row), {})[cell] = inst
print(f"  {sum(len(cells) for cells in groups.values()) + len(strays)} spare instances in {len(groups)} groups", flush=True)


def group_net(key, kind):
    return block.findNet(f"spare_{key[0]}_{key[1]}_{kind}")


def wired(key, cell, inst):
    """True when an output drives a net or a tied input sits on another net than its own tie."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.isOutputSignal():
            return True
        kind = tie_kind(cell, iterm.getMTerm().getName())
        tie = group_net(key, kind) if kind else None
        if kind and (tie is None or net.getId() != tie.getId()):
            return True
    return False


# Count used and free spares by master
spares = [(key, cell, inst) for key, cells in sorted(groups.items()) for cell, inst in sorted(cells.items())
          if cell in SPARE_CELLS and cell not in TIES]
in_use = {plain(inst.getName()): key for key, cell, inst in spares if wired(key, cell, inst)}
print(f"  {len(spares)} spares: {len(in_use)} used, {len(spares) - len(in_use)} free", flush=True)
for master in sorted({inst.getMaster().getName() for _, _, inst in spares}):
    names = [plain(inst.getName()) for _, _, inst in spares if inst.getMaster().getName() == master]
    used_count = sum(name in in_use for name in names)
    print(f"    {master:<18} {used_count:>3} used {len(names) - used_count:>5} free", flush=True)
used_groups = {}
for key in in_use.values():
    used_groups[key] = used_groups.get(key, 0) + 1
if used_groups:
    print("  used groups: " + ", ".join(f"spare_{column}_{row} ({count} of {len(SPARE_CELLS) - len(TIES)})"
                                        for (column, row), count in sorted(used_groups.items())), flush=True)
else:
    print("  no group used", flush=True)

# Read the change's list of used spares
listing = {}
report = {}
used_error = None
if arguments.used:
    try:
        with open(arguments.used) as handle:
            report = json.load(handle)
        for entry in report["spares"]:
            listing[entry["spare"]] = entry
        print(f"  {len(listing)} spares listed as used in {arguments.used}", flush=True)
    except (OSError, ValueError, KeyError, TypeError) as error:
        used_error = error
        print(f"  cannot read {arguments.used}: {error}", flush=True)


def spare_flops():
    return [(key, cells[flop]) for key, cells in sorted(groups.items()) for flop in FLOPS if flop in cells]


def need_groups():
    if not groups:
        raise RuntimeError("the database has no spare group")


# Cut the core into tiles
qualifying = {}
tiles_error = None
try:
    core = box_of(block.getCoreArea())
    polygon = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    if len(polygon) < 4:
        raise RuntimeError("the core has no polygon")
    obstacles = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_count = len(obstacles)
    obstacles += [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    columns = math.ceil((core[2] - core[0]) / TILE_DBU)
    rows = math.ceil((core[3] - core[1]) / TILE_DBU)
    print(f"  core {(core[2] - core[0]) / DBU:.2f} x {(core[3] - core[1]) / DBU:.2f} um, {len(polygon)} corners,"
          f" {columns} x {rows} tiles, {macro_count} macros and {len(obstacles) - macro_count} blockages", flush=True)
    for column in range(columns):
        for row in range(rows):
            x0 = core[0] + column * TILE_DBU
            y0 = core[1] + row * TILE_DBU
            tile = (x0, y0, min(x0 + TILE_DBU, core[2]), min(y0 + TILE_DBU, core[3]))
            fraction = free_area(tile, obstacles, polygon) / float(TILE_DBU * TILE_DBU)
            if fraction >= MIN_FREE:
                qualifying[(column, row)] = (tile, fraction)
    print(f"  {len(qualifying)} of {columns * rows} tiles have at least {MIN_FREE * TILE * TILE:.0f} um2 free", flush=True)
except Exception as error:
    tiles_error = error
    print(f"  cannot cut the core into tiles: {error}", flush=True)


def need_tiles():
    if tiles_error is not None:
        raise RuntimeError(f"no tiles: {tiles_error}")


def keys_text(keys, limit=12):
    names = [f"({column}, {row})" for column, row in sorted(keys)]
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


@check("groups")
def _():
    need_tiles()
    missing = set(qualifying) - set(groups)
    extra = set(groups) - set(qualifying)
    misses = []
    if missing:
        misses.append(f"qualifying tiles without a group ({len(missing)}): {keys_text(missing)}")
    if extra:
        misses.append(f"groups on tiles that do not qualify ({len(extra)}): {keys_text(extra)}")
    if not qualifying:
        misses.append("no tile qualifies")
    closest = min((abs(fraction - MIN_FREE), key, fraction) for key, (_, fraction) in qualifying.items()) if qualifying else None
    detail = f"{len(qualifying)} tiles qualify, {len(groups)} groups present"
    if closest:
        detail += f"; closest to the bar: tile {keys_text([closest[1]])} at {100 * closest[2]:.1f}% free"
    return not misses, detail + ("; " + "; ".join(misses) if misses else "")


@check("cells per group")
def _():
    need_groups()
    masters = {}
    for cell, (master_name, _, _) in SPARE_CELLS.items():
        master = database.findMaster(master_name)
        if master is None:
            raise RuntimeError(f"master {master_name} not found")
        masters[cell] = master_name
    misses = [f"{name} is no group's cell" for name in strays]
    for key, cells in sorted(groups.items()):
        stem = f"spare_{key[0]}_{key[1]}"
        missing = sorted(set(SPARE_CELLS) - set(cells))
        extra = sorted(set(cells) - set(SPARE_CELLS))
        if missing:
            misses.append(f"{stem} lacks {', '.join(missing)}")
        if extra:
            misses.append(f"{stem} has extra {', '.join(extra)}")
        for cell, inst in cells.items():
            if cell in masters and inst.getMaster().getName() != masters[cell]:
                misses.append(f"{stem}_{cell} is {inst.getMaster().getName()}, not {masters[cell]}")
    count = sum(len(cells) for cells in groups.values()) + len(strays)
    return not misses, listed(misses) if misses else (
        f"{len(groups)} groups of {len(SPARE_CELLS)} cells ({count} instances), masters as listed")


@check("grid coverage")
def _():
    need_tiles()
    need_groups()
    misses = []
    missing = set(qualifying) - set(groups)
    if missing:
        misses.append(f"qualifying tiles without a group ({len(missing)}): {keys_text(missing)}")
    farthest = (0.0, None)
    for key, cells in sorted(groups.items()):
        if key not in qualifying:
            continue
        x0, y0, x1, y1 = qualifying[key][0]
        for cell, inst in sorted(cells.items()):
            name = plain(inst.getName())
            if not inst.isPlaced():
                misses.append(f"{name} is not placed")
                continue
            a, b, c, d = box_of(inst.getBBox())
            distance = math.hypot(max(x0 - a, c - x1, 0), max(y0 - b, d - y1, 0)) / DBU
            if distance > farthest[0]:
                farthest = (distance, name)
            if distance > REACH:
                misses.append(f"{name} lies {distance:.1f} um outside tile ({key[0]}, {key[1]})")
    detail = f"{len(set(qualifying) & set(groups))} of {len(qualifying)} qualifying tiles have a group; "
    detail += f"largest distance outside its tile {farthest[0]:.1f} um"
    detail += f" ({farthest[1]})" if farthest[1] else ", every cell within its tile"
    detail += f", limit {REACH:.0f} um"
    return not misses, detail + ("; " + listed(misses) if misses else "")


@check("ties")
def _():
    need_groups()
    misses = []
    inputs = 0
    for key, cells in sorted(groups.items()):
        stem = f"spare_{key[0]}_{key[1]}"
        members = {inst.getId() for inst in cells.values()}
        nets = {}
        for tie, (kind, pin) in TIES.items():
            net = group_net(key, kind)
            nets[kind] = net
            if net is None:
                misses.append(f"{stem}_{kind} missing")
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            sources = [f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}" for i in drivers]
            sources += [bterm.getName() for bterm in net.getBTerms()]
            tie_inst = cells.get(tie)
            if (len(sources) != 1 or tie_inst is None or drivers[0].getInst().getId() != tie_inst.getId()
                    or drivers[0].getMTerm().getName() != pin):
                misses.append(f"{stem}_{kind} driven by {', '.join(sources) or 'nothing'}, not {stem}_{tie}/{pin}")
            strangers = [plain(i.getInst().getName()) for i in net.getITerms() if i.getInst().getId() not in members]
            if strangers:
                misses.append(f"{stem}_{kind} also reaches {', '.join(strangers[:3])}")
        for cell, inst in sorted(cells.items()):
            name = plain(inst.getName())
            if cell not in SPARE_CELLS or name in listing:
                continue
            _, low, high = SPARE_CELLS[cell]
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isInputSignal():
                    inputs += 1
                    if net is None:
                        misses.append(f"{name}/{pin} unconnected")
                    elif pin in low or pin in high:
                        kind = "lo" if pin in low else "hi"
                        if nets[kind] is None or net.getId() != nets[kind].getId():
                            misses.append(f"{name}/{pin} on {net.getName()}, not {stem}_{kind}")
                    elif not (cell in FLOPS and pin == "CLK"):
                        misses.append(f"{name}/{pin} is no listed input")
                elif iterm.isOutputSignal() and cell not in TIES and net is not None:
                    misses.append(f"{name}/{pin} drives {net.getName()}")
    if arguments.used:
        return not misses, listed(misses) if misses else (
            f"{inputs} inputs of free spares connected, each listed one on its own group's lo or hi net;"
            f" {2 * len(groups)} tie nets each driven by their group's tie cell alone and reaching only"
            f" their group's spares; every output of a free spare open, {len(listing)} used spares checked apart")
    return not misses, listed(misses) if misses else (
        f"{inputs} spare inputs connected, each listed one on its own group's lo or hi net;"
        f" {2 * len(groups)} tie nets each driven by their group's tie cell alone; every output open")


def net_name(iterm):
    net = iterm.getNet() if iterm is not None else None
    return net.getName() if net is not None else None


if arguments.used:
    @check("used spares")
    def _():
        need_groups()
        if used_error is not None:
            raise RuntimeError(f"cannot read {arguments.used}: {used_error}")
        changed = set(report["changed_nets"])
        by_name = {plain(inst.getName()): (key, cell, inst) for key, cell, inst in spares}
        misses = []

        # Gather the listed connections by spare and pin
        made = {}
        for entry in report["nets"]:
            spare, pin = entry["spare"], entry["pin"]
            if spare not in listing:
                misses.append(f"the file connects {spare}/{pin} but does not list {spare} as used")
            if pin in made.setdefault(spare, {}):
                misses.append(f"the file connects {spare}/{pin} twice")
            made[spare][pin] = entry

        # Compare each used spare with the file
        connections = kept = outputs = 0
        for spare, entry in sorted(listing.items()):
            if spare not in by_name:
                misses.append(f"{spare} is no spare gate or flop of the database")
                continue
            key, cell, inst = by_name[spare]
            stem = f"spare_{key[0]}_{key[1]}"
            master = inst.getMaster().getName()
            if entry["group"] != stem or entry["cell"] != master:
                misses.append(f"{spare} is {master} in {stem}, the file says {entry['cell']} in {entry['group']}")
            pins = made.get(spare, {})
            _, low, high = SPARE_CELLS[cell]
            for pin in pins:
                if pin not in low + high:
                    misses.append(f"the file connects {spare}/{pin}, which is no tied input of {master}")
            for pin in low + high:
                kind = tie_kind(cell, pin)
                here = net_name(inst.findITerm(pin))
                shown = plain(here) if here else "nothing"
                if pin in pins:
                    connections += 1
                    wanted = pins[pin]
                    if wanted["was"] != f"{stem}_{kind}":
                        misses.append(f"the file has {spare}/{pin} leave {wanted['was']}, but its tie is {stem}_{kind}")
                    if here != wanted["net"]:
                        misses.append(f"{spare}/{pin} on {shown}, not {plain(wanted['net'])}")
                else:
                    kept += 1
                    if here != f"{stem}_{kind}":
                        misses.append(f"{spare}/{pin} on {shown}, not {stem}_{kind}, and the file lists no connection")
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal():
                    continue
                pin = f"{spare}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if net is None:
                    misses.append(f"{pin} open")
                    continue
                outputs += 1
                drivers = [i for i in net.getITerms() if i.isOutputSignal()]
                drivers += [b for b in net.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
                loads = [i for i in net.getITerms() if i.isInputSignal()]
                loads += [b for b in net.getBTerms() if b.getIoType() in ("OUTPUT", "INOUT")]
                if len(drivers) != 1:
                    misses.append(f"{pin} shares {plain(net.getName())} with {len(drivers) - 1} other drivers")
                if not loads:
                    misses.append(f"{pin} drives {plain(net.getName())}, which has no load")
                if SPARE_NAME.match(net.getName()):
                    misses.append(f"{pin} drives tie net {net.getName()}")
                elif net.getName() not in changed:
                    misses.append(f"{pin} drives {plain(net.getName())}, which the file does not list as changed")

        # Catch wired spares that the file leaves out
        for spare in sorted(set(in_use) - set(listing)):
            misses.append(f"{spare} is wired, but the file does not list it as used")

        # Follow each moved load to its new net
        for move in report["moves"]:
            inst_name, _, pin = move["pin"].rpartition("/")
            inst = block.findInst(inst_name)
            here = net_name(inst.findITerm(pin) if inst is not None else None)
            if here != move["to"]:
                misses.append(f"moved load {plain(move['pin'])} on {plain(here) if here else 'nothing'},"
                              f" not {plain(move['to'])}")

        names = ", ".join(f"spare_{column}_{row}" for column, row in sorted({by_name[spare][0] for spare in listing
                                                                             if spare in by_name}))
        return not misses, listed(misses) if misses else (
            f"{len(listing)} used spares in {names} as {arguments.used} lists them: {connections} listed inputs on"
            f" their new nets, {kept} other tied inputs on their ties, {outputs} outputs driving changed nets,"
            f" {len(report['moves'])} moved loads on their new nets")


@check("clock")
def _():
    need_groups()
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        raise RuntimeError(f"no {CLOCK_PORT} port or net")
    flops = spare_flops()
    if not flops:
        raise RuntimeError("no spare flop")
    misses = []
    depths = []
    leaf_nets = set()
    for _, inst in flops:
        name = plain(inst.getName())
        clock = inst.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        if net is None:
            misses.append(f"{name}/CLK unconnected")
            continue
        leaf_nets.add(net.getId())
        stages = 0
        problem = None
        for _ in range(64):
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                if ports != [CLOCK_PORT]:
                    problem = f"reaches port {', '.join(ports)}"
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                problem = f"net {net.getName()} has {len(drivers)} drivers"
                break
            source = drivers[0].getInst()
            master = source.getMaster().getName()
            if CLOCK_GATE.search(master):
                problem = f"passes clock gate {plain(source.getName())} ({master})"
                break
            if not CLOCK_BUFFER.match(master):
                problem = f"passes {plain(source.getName())} ({master}), no buffer or inverter"
                break
            feeds = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(feeds) != 1:
                problem = f"{plain(source.getName())} has {len(feeds)} connected inputs"
                break
            net = feeds[0].getNet()
            stages += 1
        else:
            problem = "path deeper than 64 cells"
        if problem:
            misses.append(f"{name}: {problem}")
        else:
            depths.append(stages)
    detail = f"{len(depths)} of {len(flops)} spare flops reach port {CLOCK_PORT} through buffers and inverters only"
    if depths:
        stages = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)} to {max(depths)}"
        detail += f" ({stages} stages) on {len(leaf_nets)} clock net{'s' if len(leaf_nets) != 1 else ''}"
    return not misses, detail + ("; " + listed(misses) if misses else "")


@check("no scan")
def _():
    need_groups()
    flops = spare_flops()
    if not flops:
        raise RuntimeError("no spare flop")
    misses = []
    used_flops = 0
    for _, inst in flops:
        name = plain(inst.getName())
        for pin in ("SCD", "SCE"):
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net is not None else []
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != "sg13g2_tielo" or net.getBTerms():
                misses.append(f"{name}/{pin} not tied low")
        q = inst.findITerm("Q")
        if name not in listing:
            if q is None or q.getNet() is not None:
                misses.append(f"{name}/Q not open")
            continue
        used_flops += 1
        feeds = [i for i in q.getNet().getITerms() if i.getMTerm().getName() == "SCD"] if q.getNet() else []
        for iterm in feeds:
            misses.append(f"{name}/Q feeds scan input {plain(iterm.getInst().getName())}/SCD")
    detail = f"{len(flops)} spare flops with SCD and SCE tied low and Q open"
    if used_flops:
        detail = (f"{len(flops)} spare flops with SCD and SCE tied low, {len(flops) - used_flops} with Q open"
                  f" and {used_flops} used with Q feeding no scan input")
    if arguments.chains:
        chain_count = 0
        spare = re.compile(r"(^|[./])spare_")
        with open(arguments.chains) as report:
            for number, line in enumerate(report, 1):
                if not line.strip():
                    continue
                match = CHAIN_LINE.match(line.strip())
                if match is None:
                    raise RuntimeError(f"{arguments.chains} line {number}: cannot read '{line.strip()}'")
                chain_count += 1
                for end in (match.group(4), match.group(5)):
                    if spare.search(plain(end)):
                        misses.append(f"chain {match.group(1)} names {plain(end)}")
        if chain_count == 0:
            raise RuntimeError(f"{arguments.chains} lists no chain")
        detail += f"; no spare named in the {chain_count} chains of {arguments.chains}"
    else:
        detail += "; no chain report given"
    return not misses, listed(misses) if misses else detail


@check("dont_touch")
def _():
    need_groups()
    misses = []
    fixed = free = used_flops = 0
    for key, cells in sorted(groups.items()):
        for cell, inst in sorted(cells.items()):
            name = plain(inst.getName())
            # Hold a used flop like the gates, because its clock leaf is already built and a repair
            # that resized or moved it would change the base layers
            if cell in FLOPS and name in listing:
                used_flops += 1
                if not inst.isDoNotTouch():
                    misses.append(f"{name} is used and not dont_touch")
            elif cell in FLOPS:
                free += 1
                if inst.isDoNotTouch():
                    misses.append(f"{name} is dont_touch")
            else:
                fixed += 1
                if not inst.isDoNotTouch():
                    misses.append(f"{name} is not dont_touch")
    if used_flops:
        return not misses, listed(misses) if misses else (
            f"{fixed} gates and ties and {used_flops} used flop{'s' if used_flops != 1 else ''} dont_touch,"
            f" {free} flops left free for the tree")
    return not misses, listed(misses) if misses else (
        f"{fixed} gates and ties dont_touch, {free} flops left free for the tree")


failed = results.count(False)
print(f"{len(results) - failed} of {len(results)} spare checks passed", flush=True)
sys.exit(1 if failed else 0)
