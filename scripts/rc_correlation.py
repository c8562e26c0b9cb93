# Wire RC correlation against sign-off extraction

import csv
import math
import os
import re
import sys
import time

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SLOW_LIBS = [f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    f"{PDK}/sg13g2_sram/lib/RM_IHPSG13_{macro}_c2_bm_bist_slow_1p08V_125C.lib" for macro in ("2P_1024x32", "1P_1024x64")]
FAST_LIBS = [f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"] + [
    f"{PDK}/sg13g2_sram/lib/RM_IHPSG13_{macro}_c2_bm_bist_fast_1p32V_m55C.lib" for macro in ("2P_1024x32", "1P_1024x64")]
TECH_LEF = f"{PDK}/sg13g2_stdcell/lef/sg13g2_tech.lef"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(text):
    print(f"[rc_correlation] {text}", flush=True)


def open_design(odb_path):
    from openroad import Design, Tech

    # Keep the Tech alive for the whole session, as the design is lost with it
    global session_tech
    session_tech = Tech()
    design = Design(session_tech)
    design.readDb(odb_path)
    return design


# ---------------------------------------------------------------------------
# Routed lengths and vias per net

def via_cuts(via, cache):
    name = via.getName()
    if name not in cache:
        cuts = [box for box in via.getBoxes() if box.getTechLayer() and box.getTechLayer().getType() == "CUT"]
        layer = cuts[0].getTechLayer().getName() if cuts else None
        cache[name] = (layer, max(len(cuts), 1))
    return cache[name]


def walk_wire(net, dbu, cache):
    import odb
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    via_ohms = 0.0
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    previous = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break

        # Start a path, from a junction where there is one
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
            if opcode != odb.dbWireDecoder.PATH:
                previous = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            cut, count = via_cuts(via, cache)
            if cut in vias:
                vias[cut] += 1
                via_ohms += cache["ohms"].get(cut, 0.0) / count
            layer = decoder.getLayer().getName()
            if previous is not None:
                points[decoder.getJunctionId()] = previous
    return lengths, vias, via_ohms


def lef_cut_ohms():
    ohms = {}
    layer = None
    for line in open(TECH_LEF):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["END"]:
            layer = None
        elif layer in CUTS and fields[:1] == ["RESISTANCE"] and layer not in ohms:
            ohms[layer] = float(fields[1])
    return ohms


def routed(odb_path, out_path):
    say(f"reading {odb_path}")
    design = open_design(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    say("cut resistances in the database (ohm): " + " ".join(f"{cut} {tech.findLayer(cut).getResistance()}" for cut in CUTS))

    # Take cut resistances from the kit's LEF, as the flow's own set_layer_rc overwrote them in the database
    cache = {"ohms": lef_cut_ohms()}
    say("cut resistances in the LEF (ohm): " + " ".join(f"{cut} {ohms}" for cut, ohms in cache["ohms"].items()))

    # Walk every signal and clock net
    count = 0
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "type", *LAYERS, *CUTS, "via_ohms", "wire_length"])
        for net in block.getNets():
            if net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            walked = walk_wire(net, dbu, cache)
            if walked is None:
                continue
            lengths, vias, via_ohms = walked
            writer.writerow([net.getName(), net.getSigType(), *(f"{lengths[layer]:.3f}" for layer in LAYERS),
                             *(vias[cut] for cut in CUTS), f"{via_ohms:.3f}", f"{net.getWire().getLength() / dbu:.3f}"])
            count += 1
            if count % 20000 == 0:
                say(f"{count} nets walked")
    say(f"{count} routed nets written to {out_path}")


# ---------------------------------------------------------------------------
# Timing sessions

def load_timing(design, sdc):
    tcl = design.evalTclString
    tcl("define_corners slow fast")
    for lib in SLOW_LIBS:
        tcl(f"read_liberty -corner slow {lib}")
    for lib in FAST_LIBS:
        tcl(f"read_liberty -corner fast {lib}")

    # Source the SDC from the repository root, as its helper paths are relative
    tcl("set ::clock_tree_built 1")
    os.chdir(ROOT)
    tcl(f"read_sdc {sdc}")
    tcl("set_propagated_clock [all_clocks]")
    tcl("sta::set_analysis_type_cmd on_chip_variation")


WATCH_PINS = ["gen_lane[0].u_channel_estimator/coef_write_window_index[3]$_DFFE_PN0P_/Q",
              "gen_lane[0].u_channel_estimator/coef_write_window_index[11]$_DFFE_PN0P_/Q",
              "gen_lane[0].u_channel_estimator/coef_write_window_index[9]$_DFFE_PN0P_/Q",
              "_2852_/Y", "u_table_group0/_2110_/Y", "fanout10782/X"]


def report_timing(design, label):
    tcl = design.evalTclString
    say(f"timing, {label}")
    tcl("report_worst_slack -max -digits 3")
    tcl("report_tns -digits 3")
    tcl("report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 "
        "-slack_max 0 > $::env(TMPDIR)/rc_endpoints.rpt")
    with open(os.path.join(os.environ.get("TMPDIR", "/tmp"), "rc_endpoints.rpt")) as handle:
        failing = [line for line in handle if "(VIOLATED)" in line]
    say(f"{label}: {len(failing)} failing setup endpoints")
    tcl("report_check_types -max_capacitance -digits 4")
    tcl("report_check_types -max_capacitance -violators -digits 4")

    # Show the nets that broke their capacitance limit at sign-off of run D
    block = design.getBlock()
    for pin in WATCH_PINS:
        iterm = block.findITerm(pin) or block.findITerm(re.sub(r"([\[\]])", r"\\\1", pin))
        if iterm is None or iterm.getNet() is None:
            say(f"{pin} not found")
            continue
        say(f"net of {pin}")
        tcl(f"report_net -digits 4 {{{iterm.getNet().getName()}}}")


def estimate(odb_path, rc_file, spef_out, guide_out=None):
    say(f"reading {odb_path} with {rc_file}")
    design = open_design(odb_path)
    load_timing(design, os.path.join(ROOT, "constraints/func.sdc"))
    tcl = design.evalTclString
    tcl(f"source {rc_file}")
    tcl(f"estimate_parasitics -global_routing -spef_file {spef_out}")
    report_timing(design, f"global-route estimate with {os.path.basename(rc_file)}")

    # Write the guide length of each net, centre to centre of its gcells
    if guide_out:
        block = design.getBlock()
        dbu = block.getDbUnitsPerMicron()
        with open(guide_out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "guide_length"])
            for net in block.getNets():
                if net.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                length = 0
                for guide in net.getGuides():
                    box = guide.getBox()
                    length += max(box.dx(), box.dy()) - min(box.dx(), box.dy())
                writer.writerow([net.getName(), f"{length / dbu:.3f}"])
        say(f"guide lengths written to {guide_out}")


def extracted(odb_path, spef, nets):
    say(f"reading {odb_path} with {spef}")
    design = open_design(odb_path)
    load_timing(design, os.path.join(ROOT, "constraints/func.sdc"))
    tcl = design.evalTclString
    tcl(f"read_spef {spef}")
    report_timing(design, "routed with sign-off extraction")
    for net in nets:
        tcl(f"report_net -digits 5 {{{net}}}")


# ---------------------------------------------------------------------------
# SPEF totals per net

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    say(f"reading {path}")
    names = {}
    totals = {}
    cap_scale = 1.0
    res_scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = unescape(names.get(key, key))
                totals[net] = {"header": float(total) * cap_scale, "ground": 0.0, "coupling": 0.0, "res": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*") and net is None and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
            elif net and section in ("cap", "res"):
                fields = line.split()
                if not fields:
                    continue
                if section == "res":
                    totals[net]["res"] += float(fields[3]) * res_scale
                elif len(fields) == 3:
                    totals[net]["ground"] += float(fields[2]) * cap_scale
                else:
                    totals[net]["coupling"] += float(fields[3]) * cap_scale
    say(f"{len(totals)} nets, C_UNIT scale {cap_scale}")
    return totals, cap_scale


# ---------------------------------------------------------------------------
# Fit and ratios

def percentile(values, share):
    return float(numpy.percentile(numpy.asarray(values), share)) if len(values) else math.nan


def length_class(length):
    for bound, label in ((20, "under 20 um"), (100, "20 to 100 um"), (500, "100 to 500 um")):
        if length < bound:
            return label
    return "500 um and over"


def fit(routed_csv, signoff_spef, estimate_spef, guide_csv, proposed_spef=None):
    rows = {unescape(row["net"]): row for row in csv.DictReader(open(routed_csv))}
    spef, cap_scale = read_spef(signoff_spef)

    # Check the header total against ground plus coupling
    mismatch = [net for net, value in spef.items()
                if abs(value["header"] - value["ground"] - value["coupling"]) > 1e-4 * max(value["header"], 1e-6)]
    say(f"nets whose D_NET total differs from ground plus coupling: {len(mismatch)}")

    # Fit unit values on nominal capacitance, with the C_UNIT scale taken out
    used = [layer for layer in LAYERS if sum(float(row[layer]) for row in rows.values()) > 0]
    say(f"routed layers: {used}")
    nets = [net for net, row in rows.items() if net in spef and float(row["wire_length"]) >= 5
            and spef[net]["header"] > 0 and spef[net]["res"] > 0]
    say(f"nets in the fit: {len(nets)} of {len(rows)} routed")
    lengths = numpy.array([[float(rows[net][layer]) for layer in used] for net in nets])
    cap = numpy.array([spef[net]["header"] / cap_scale for net in nets])
    via_ohms = numpy.array([float(rows[net]["via_ohms"]) for net in nets])
    res = numpy.array([spef[net]["res"] for net in nets])

    # Weight each net by its own value, so the fit serves the per-net ratio
    unit_cap = numpy.linalg.lstsq(lengths / cap[:, None], numpy.ones(len(nets)), rcond=None)[0]
    wire_res = res - via_ohms
    unit_res = numpy.linalg.lstsq(lengths / res[:, None], wire_res / res, rcond=None)[0]
    cap_ratio = lengths @ unit_cap / cap
    res_ratio = (lengths @ unit_res + via_ohms) / res
    say("fit quality, predicted over extracted: "
        f"C median {numpy.median(cap_ratio):.3f} p10 {percentile(cap_ratio, 10):.3f} p90 {percentile(cap_ratio, 90):.3f}, "
        f"R median {numpy.median(res_ratio):.3f} p10 {percentile(res_ratio, 10):.3f} p90 {percentile(res_ratio, 90):.3f}")
    total_length = lengths.sum(axis=0)
    print(f"{'layer':10} {'length um':>12} {'C pF/um':>12} {'R kohm/um':>12}")
    for index, layer in enumerate(used):
        print(f"{layer:10} {total_length[index]:12.0f} {unit_cap[index]:12.5e} {unit_res[index] / 1e3:12.5e}")

    # Fit each signal and clock net class on one unit value, weighted by length
    for kind in ("SIGNAL", "CLOCK"):
        chosen = numpy.array([rows[net]["type"] == kind for net in nets])
        share = lengths[chosen].sum(axis=0) / lengths[chosen].sum()
        print(f"{kind.lower():6} nets {int(chosen.sum()):6}, length share {dict(zip(used, numpy.round(share, 3)))}, "
              f"C {share @ unit_cap:.5e} pF/um, R {share @ unit_res / 1e3:.5e} kohm/um")
    share = lengths.sum(axis=0) / lengths.sum()
    say(f"length-weighted over all nets: C {share @ unit_cap:.5e} pF/um, R {share @ unit_res / 1e3:.5e} kohm/um")

    # Check cut resistances against the extraction, fitted free
    cuts = numpy.array([[float(rows[net][cut]) for cut in CUTS[1:5]] for net in nets])
    free = numpy.linalg.lstsq(numpy.hstack([lengths, cuts]) / res[:, None], numpy.ones(len(nets)), rcond=None)[0]
    say("free fit of Via1..Via4 ohms per via: " + " ".join(f"{value:.2f}" for value in free[len(used):]))

    # Compare the estimate at global route net by net
    guides = {unescape(row["net"]): float(row["guide_length"]) for row in csv.DictReader(open(guide_csv))}
    for label, path in (("platform RC", estimate_spef), ("proposed RC", proposed_spef)):
        if not path:
            continue
        estimated, _ = read_spef(path)
        common = [net for net in rows if net in spef and net in estimated and spef[net]["header"] > 0]
        say(f"{label}: {len(common)} nets in both")
        groups = {}
        for net in common:
            row = rows[net]
            length = float(row["wire_length"])
            key = "clock" if row["type"] == "CLOCK" else length_class(length)
            entry = groups.setdefault(key, {"c": [], "r": [], "detour": []})
            entry["c"].append(estimated[net]["header"] / spef[net]["header"])
            if spef[net]["res"] > 0:
                entry["r"].append(estimated[net]["res"] / spef[net]["res"])
            if guides.get(net, 0) > 0:
                entry["detour"].append(length / guides[net])
        print(f"{label}: estimate over sign-off (slow corner), median with 10th and 90th percentile")
        print(f"{'class':16} {'nets':>6} {'C':>18} {'R':>18} {'routed/guide':>18}")
        order = ["under 20 um", "20 to 100 um", "100 to 500 um", "500 um and over", "clock"]
        for key in [key for key in order if key in groups]:
            entry = groups[key]
            cells = [f"{numpy.median(values):.2f} ({percentile(values, 10):.2f}-{percentile(values, 90):.2f})"
                     if values else "-" for values in (entry["c"], entry["r"], entry["detour"])]
            print(f"{key:16} {len(entry['c']):6} {cells[0]:>18} {cells[1]:>18} {cells[2]:>18}")

        # Total wire per class, as a length-weighted view
        signal = [net for net in common if rows[net]["type"] == "SIGNAL"]
        routed_sum = sum(float(rows[net]["wire_length"]) for net in signal if guides.get(net, 0) > 0)
        guide_sum = sum(guides[net] for net in signal if guides.get(net, 0) > 0)
        say(f"{label}: signal nets, total routed over total guide length {routed_sum / guide_sum:.3f}, "
            f"total estimated over extracted C {sum(estimated[n]['header'] for n in signal) / sum(spef[n]['header'] for n in signal):.3f}, "
            f"R {sum(estimated[n]['res'] for n in signal) / sum(spef[n]['res'] for n in signal):.3f}")


def main():
    os.environ.setdefault("TMPDIR", "/tmp")
    step, arguments = sys.argv[1], sys.argv[2:]
    start = time.time()
    if step == "routed":
        routed(*arguments)
    elif step == "estimate":
        estimate(*arguments)
    elif step == "extracted":
        extracted(arguments[0], arguments[1], arguments[2:])
    elif step == "fit":
        fit(*arguments)
    else:
        sys.exit(f"unknown step {step}")
    say(f"{step} done in {time.time() - start:.0f} s")


main()
