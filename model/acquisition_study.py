#!/usr/bin/env python3
# Acquisition study of the first sweep

import argparse
import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from channel import Channel, symbol_beats
from echo_study import load_map, reading
from gen_cases import spread
from mer_model import (REG_COEF_INIT_VALUE, REG_COMMAND, REG_CONTROL, REG_PLC_START,
                       REG_SP_OFFSET, MerModel, own_pilot_symbol, wrap)

SP_OFFSET = 21
PLC_START = 4088
PROFILE = 12
SHIFT = 3
MEASURED_SYMBOLS = 8
LEAD_IN = 16
FIRST_SWEEP = 128 + LEAD_IN

FFT_8K = 0x2
WINDOW_1 = 0x4
PLC_ENABLE = 0x8

OFFSET_STEP = 0.002
LEAD_IN_TARGET = 2.0 ** -10

# A coefficient error of 1/89 (-39 dB) moves the outer corner point of 4096-QAM onto its
# decision boundary, so an entry is usable below -40 dB
USABLE_DB = -40.0

# Channel gain at which 1/H is about 1.85, in units where COEF_INIT_VALUE 0x4000 is 1.0
LOW_GAIN = 0.135

EDGES = ("bottom", "inside", "top")

# Model options of each rule, the specified rule first
PREVIOUS = "interpolated pilots, open edges"
RULES = {
    "specified": {},
    "no lead-in": {"sweep_lead_in": 0},
    "smoothed": {"first_sweep_full_step": False},
    "neither": {"sweep_lead_in": 0, "first_sweep_full_step": False},
    PREVIOUS: {"interpolate_continuous": True, "hold_edges": False},
}
REJECTED = ("no lead-in", "smoothed", "neither", PREVIOUS)


def study_map(size):
    entries = bytearray([0x30]) * 8192
    entries[:size] = bytes([PROFILE]) * size
    for k in spread(24, size - 6, 64, avoid=[(PLC_START - 8, PLC_START + 8)]):
        entries[k] = 0x10 | PROFILE
    for k in range(PLC_START, PLC_START + 8):
        entries[k] = 0x30
    return entries


def region(name):
    index = np.arange(4096)
    if name == "bottom":
        return index < 128
    if name == "top":
        return index >= 3968
    return (index >= 128) & (index < 3968)


def error_db(gains):
    return 10 * np.log10(np.maximum(np.abs(gains - 1) ** 2, 1e-12))


def within_bound(rows):
    return all(abs(mean) <= 2 * OFFSET_STEP and rms <= 2 * OFFSET_STEP for _, mean, rms, _, _ in rows)


class Link:
    """One model behind one channel, with c counted like the model's symbol count since lock."""

    def __init__(self, channel, entries, lanes, size=4096, **rules):
        self.model = MerModel(lanes, **rules)
        self.lanes = lanes
        self.channel = channel
        self.entries = entries
        self.idle = 92 if size == 4096 else 184
        self.control = PLC_ENABLE | SHIFT << 4 | (FFT_8K if size == 8192 else 0)
        self.window = 0
        self.c = -8
        self.kinds = np.frombuffer(bytes(entries), dtype=np.uint8) >> 4 & 3
        self.tracking = False
        self.seen = np.full(4096, np.nan, dtype=complex)
        self.residuals = []

    def send(self, preamble_symbol=None):
        if self.tracking:
            words = np.array(self.model.coefficients, dtype=float)
            weights = words[:, 0] + 1j * words[:, 1]
            phase = self.channel.phase
        scattered_phase = (SP_OFFSET + self.c) % 128
        values = self.channel.symbol(self.entries, scattered_phase=scattered_phase,
                                     plc_start=PLC_START, preamble_symbol=preamble_symbol)
        self.model.stream(symbol_beats(*values, self.idle))
        self.model.wait(256)
        self.c += 1

        # Keep W * H as this symbol saw it after derotation, 1 where W is exact
        if self.tracking:
            base = 4096 * self.window
            rotation = phase - self.model.applied_phase * math.pi / 32768
            gains = weights * self.channel.response[base:base + 4096] * np.exp(1j * rotation) / 4096
            processed = np.ones(4096, dtype=bool)
            if self.lanes == 1:
                processed = np.arange(4096) % 2 == scattered_phase % 2
            self.seen[processed] = gains[processed]
            self.residuals.append(np.angle(gains[processed & (self.kinds[base:base + 4096] == 0)]))

    def lock(self, init=0x4000):
        load_map(self.model, self.entries)
        self.model.apb_write(REG_CONTROL, self.control)
        self.model.apb_write(REG_SP_OFFSET, SP_OFFSET)
        self.model.apb_write(REG_PLC_START, PLC_START)
        self.model.apb_write(REG_COEF_INIT_VALUE, init)
        self.model.apb_write(REG_COMMAND, 4)
        self.model.wait(1100)
        for j in range(8):
            self.send(j)
        if not self.model.locked:
            raise RuntimeError(f"no lock, score {self.model.plc_score}")

        # Restart the sweep from COEF_INIT_VALUE, because the preamble has moved the continuous pilots
        self.model.apb_write(REG_COMMAND, 4)
        self.model.wait(1100)
        self.tracking = True

    def switch_window(self, window):
        self.window = window
        self.seen[:] = np.nan
        self.model.apb_write(REG_CONTROL, self.control | (WINDOW_1 if window else 0))

    def measure(self, count=MEASURED_SYMBOLS):
        self.model.take_records()
        self.model.apb_write(REG_COMMAND, 1)
        for _ in range(count):
            self.send()
        self.model.apb_write(REG_COMMAND, 2)
        return reading(self.model.take_records())

    def measured(self):
        base = 4096 * self.window
        return self.kinds[base:base + 4096] != 3

    def own_symbols(self, lead_in):
        return np.array([own_pilot_symbol(r, self.model.sweep_phase, lead_in) for r in range(4096)])


# Carrier offset

def offset_run(label, step, sweeps, lanes, mer_db):
    channel = Channel(seed=313, echo=True, mer_db=mer_db, phase_step=step, phase_jitter=0.0)
    link = Link(channel, study_map(4096), lanes, **RULES[label])
    link.lock()

    # Read the 8 symbols after each sweep, which count to the next sweep
    rows = []
    for sweep in range(sweeps):
        for _ in range(FIRST_SWEEP if sweep == 0 else 128 - MEASURED_SYMBOLS):
            link.send()
        angles = np.concatenate(link.residuals)
        link.residuals = []
        mer = link.measure()
        rows.append((sweep + 1, float(np.mean(angles)), float(np.sqrt(np.mean(angles ** 2))),
                     float(np.max(np.abs(angles))), mer))
        print(f"  offset {step:g} rad, {label}: sweep {sweep + 1} mean {rows[-1][1]:+.4f} rad, "
              f"rms {rows[-1][2]:.4f}, worst {rows[-1][3]:.4f}, reads {mer:.1f} dB", flush=True)
    return rows


# First pilot of an entry

def first_pilot_run(label, lanes, mer_db, extra_sweeps):
    channel = Channel(seed=424, gain=LOW_GAIN, echo=True, mer_db=mer_db, phase_step=0.0,
                      phase_jitter=0.0)
    lead_in = RULES[label].get("sweep_lead_in", LEAD_IN)
    link = Link(channel, study_map(4096), lanes, **RULES[label])
    link.lock(init=0x4000)
    phases = []
    for _ in range(128 + lead_in + 2):
        link.send()
        phases.append(link.model.last_phase)
    own = link.own_symbols(lead_in)
    errors = error_db(link.seen)
    measured = link.measured()

    # Take the worst error by the symbol of the entry's own pilot, the window's edges apart
    inside = measured & region("inside")
    groups = []
    for first in range(0, FIRST_SWEEP, 16):
        where = inside & (own >= first) & (own < first + 16)
        groups.append(float(errors[where].max()) if where.any() else None)
    edges = {name: float(errors[measured & region(name)].max()) for name in EDGES}
    over = {name: int(np.sum(measured & region(name) & (errors > USABLE_DB))) for name in EDGES}
    print(f"  {label}: worst {edges['bottom']:.1f} dB at the bottom, {edges['inside']:.1f} dB inside, "
          f"{edges['top']:.1f} dB at the top", flush=True)

    # Compare the CPE of two symbols of the same parity, one after the lead-in and one at the end
    drift = wrap(phases[-2] - phases[LEAD_IN], 16) * math.pi / 32768

    # Follow the worst inside entry through further sweeps
    worst = int(np.argmax(np.where(inside, errors, -1e9)))
    ratios = [abs(link.seen[worst])]
    for _ in range(extra_sweeps):
        for _ in range(128):
            link.send()
        ratios.append(abs(link.seen[worst]))
    return {"groups": groups, "edges": edges, "over": over, "worst": worst, "ratios": ratios,
            "target": float(np.mean(0.25 / np.abs(channel.response))), "drift": drift}


# Lead-in convergence

def lead_in_run(lanes, start):
    """Return the worst |1 - W * H| of the anchors of lead-in symbols 14 and 15, inside and at the top."""
    channel = Channel(seed=535, mer_db=150.0, phase_step=0.0, phase_jitter=0.0)
    link = Link(channel, study_map(4096), lanes)
    weight = 1 - start
    link.lock(init=round(16384 * weight.real) & 0xFFFF | (round(16384 * weight.imag) & 0xFFFF) << 16)
    for _ in range(LEAD_IN + 2):
        link.send()
    offsets = (np.arange(4096) - link.model.sweep_phase) % 128
    anchors = (offsets == LEAD_IN - 2) | (offsets == LEAD_IN - 1)
    errors = np.abs(link.seen - 1)
    return float(errors[anchors & region("inside")].max()), float(errors[anchors & region("top")].max())


# Window change

def window_run(label, restart, lanes, mer_db):
    channel = Channel(seed=646, size=8192, spacing=25e3, echo=True, mer_db=mer_db,
                      phase_step=0.0, phase_jitter=0.0)
    channel.set_echo(4096, delay=1.3e-6, level_db=-25.0, phase=2.0)
    link = Link(channel, study_map(8192), lanes, size=8192, window_restart=restart, **RULES[label])
    link.lock()
    for _ in range(FIRST_SWEEP):
        link.send()
    first = link.measure()
    label = f"{label}, {'restart' if restart else 'no restart'}"
    print(f"  window, {label}: window 0 reads {first:.1f} dB", flush=True)

    link.switch_window(1)
    for _ in range(FIRST_SWEEP + 2):
        link.send()
    errors = error_db(link.seen)
    measured = link.measured()
    second = link.measure()
    print(f"  window, {label}: window 1 reads {second:.1f} dB", flush=True)
    return {"first": first, "second": second,
            "edges": {name: float(errors[measured & region(name)].max()) for name in EDGES}}


def main():
    parser = argparse.ArgumentParser(description="Acquisition of the coefficients in the first sweep")
    parser.add_argument("--parts", nargs="+", default=["offset", "first_pilot", "lead_in", "window"])
    parser.add_argument("--lanes", type=int, default=1, help="lane count of the model, 1 as built")
    parser.add_argument("--mer", type=float, default=45.0, help="noise MER of the channel in dB")
    parser.add_argument("--sweeps", type=int, default=6, help="sweeps of the offset part, the first included")
    parser.add_argument("--extra-sweeps", type=int, default=10,
                        help="further sweeps of the rule without lead-in or whole step")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    lanes = arguments.lanes
    print(f"acquisition study: {lanes} lane(s), 4096-QAM, noise MER {arguments.mer:.1f} dB, "
          f"SMOOTH_SHIFT {SHIFT}, parts {' '.join(arguments.parts)}", flush=True)

    offsets = [("specified", OFFSET_STEP), (PREVIOUS, OFFSET_STEP), ("specified", 0.0)]
    windows = [("specified", True), ("specified", False), (PREVIOUS, True)]
    starts = [0.5, 0.9, 0.95, 0.96, 0.97, 0.98, 0.99, -0.9, -0.96, -0.97, 0.9j, 0.99j]

    # Queue the long runs first
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        if "offset" in arguments.parts:
            for label, step in offsets:
                futures[("offset", label, step)] = pool.submit(offset_run, label, step, arguments.sweeps,
                                                               lanes, arguments.mer)
        if "first_pilot" in arguments.parts:
            for label in RULES:
                extra = arguments.extra_sweeps if label == "neither" else 0
                futures[("first_pilot", label)] = pool.submit(first_pilot_run, label, lanes, arguments.mer,
                                                              extra)
        if "window" in arguments.parts:
            for label, restart in windows:
                futures[("window", label, restart)] = pool.submit(window_run, label, restart, lanes,
                                                                  arguments.mer)
        if "lead_in" in arguments.parts:
            for count in (1, 2):
                for start in starts:
                    futures[("lead_in", count, start)] = pool.submit(lead_in_run, count, start)
        results = {key: future.result() for key, future in futures.items()}

    failures = []

    def verdict(name, passed):
        if not passed:
            failures.append(name)
        return "pass" if passed else "FAIL"

    # Report the carrier offset
    if "offset" in arguments.parts:
        print("\ncarrier offset: residual phase of the data subcarriers after derotation (rad), "
              "reading of the 8 symbols after each sweep")
        width = max(len(label) for label, _ in offsets)
        print(f"{'rule':{width}s} {'offset':>7s} {'sweep':>6s} {'mean':>8s} {'rms':>7s} {'worst':>7s} "
              f"{'reading':>10s}")
        for label, step in offsets:
            for sweep, mean, rms, worst, mer in results[("offset", label, step)]:
                print(f"{label:{width}s} {step:7.3f} {sweep:6d} {mean:+8.4f} {rms:7.4f} {worst:7.4f} "
                      f"{mer:7.1f} dB")
        rows = results[("offset", "specified", OFFSET_STEP)][1:]
        steady = all(later[2] <= earlier[2] * 1.05 for earlier, later in zip(rows, rows[1:]))
        print(f"offset, specified: mean and rms within {2 * OFFSET_STEP:g} rad after the first sweep, "
              f"{verdict('offset bound', within_bound(rows))}")
        print(f"offset, specified: rms grows by no more than 5% from sweep to sweep, "
              f"{verdict('offset growth', steady)}")

        # Check that the previous rule misses the bound
        missed = not within_bound(results[("offset", PREVIOUS, OFFSET_STEP)][1:])
        print(f"offset, {PREVIOUS}: mean or rms beyond {2 * OFFSET_STEP:g} rad in a sweep after the first, "
              f"{verdict(f'offset bound ({PREVIOUS})', missed)}")

    # Report the first pilot
    if "first_pilot" in arguments.parts:
        specified = results[("first_pilot", "specified")]
        print(f"\nfirst pilot, 1/H about {specified['target']:.2f} from COEF_INIT_VALUE 1.0: worst "
              f"coefficient error (dB) at the end of the first sweep")
        widths = {name: max(12, len(name) + 2) for name in RULES}
        print(f"{'rule':24s}" + "".join(f"{name:>{widths[name]}s}" for name in RULES))
        for group in range(FIRST_SWEEP // 16):
            cells = []
            for name in RULES:
                value = results[("first_pilot", name)]["groups"][group]
                cells.append(f"{value:{widths[name]}.1f}" if value is not None else f"{'-':>{widths[name]}s}")
            print(f"{f'own pilot {16 * group} to {16 * group + 15}':24s}" + "".join(cells))
        for edge in ("bottom", "top"):
            print(f"{f'{edge} 128, worst':24s}"
                  + "".join(f"{results[('first_pilot', name)]['edges'][edge]:{widths[name]}.1f}"
                            for name in RULES))
            print(f"{f'{edge} 128, over {USABLE_DB:.0f} dB':24s}"
                  + "".join(f"{results[('first_pilot', name)]['over'][edge]:{widths[name]}d}"
                            for name in RULES))
        print(f"{'CPE change (rad)':24s}"
              + "".join(f"{results[('first_pilot', name)]['drift']:{widths[name]}.4f}" for name in RULES))
        neither = results[("first_pilot", "neither")]
        trail = " ".join(f"{value:.3f}" for value in neither["ratios"])
        print(f"neither: |W * H| of entry {neither['worst']} at the end of the first sweep "
              f"and after each further sweep: {trail}")
        for name in RULES:
            worst = max(results[("first_pilot", name)]["edges"].values())
            usable = worst < USABLE_DB
            expected = name not in REJECTED
            print(f"first pilot, {name}: worst {worst:.1f} dB, "
                  f"{'every entry usable' if usable else 'not every entry usable'}, "
                  f"{verdict(f'first pilot ({name})', usable == expected)}")

    # Report the lead-in
    if "lead_in" in arguments.parts:
        print("\nlead-in, no noise: worst |1 - W * H| of the anchors of lead-in symbols 14 and 15")
        print(f"{'start':>12s} {'1 lane':>10s} {'top':>10s} {'2 lanes':>10s} {'top':>10s}")
        for start in starts:
            cells = "".join(f" {results[('lead_in', count, start)][0]:10.2e}"
                            f" {results[('lead_in', count, start)][1]:10.2e}" for count in (1, 2))
            print(f"{str(start):>12s}{cells}")
        for count in (1, 2):
            missed = [abs(start) for start in starts if results[("lead_in", count, start)][0] >= LEAD_IN_TARGET]
            limit = min(missed, default=2.0)
            reached = max((abs(start) for start in starts if abs(start) < limit), default=0.0)
            print(f"lead-in, {count} lane(s): anchors inside the window below 2^-10 from every start tried "
                  f"up to |1 - W * H| = {reached:g}" + (f", not from {limit:g}" if missed else ""))

    # Report the window change
    if "window" in arguments.parts:
        print("\nwindow change, 8K, another echo in window 1: reading after each window's first sweep, "
              "worst coefficient error in window 1")
        width = max(len(label) for label, _ in windows) + 12
        print(f"{'rule':{width}s} {'window 0':>9s} {'window 1':>9s} {'bottom':>9s} {'inside':>9s} {'top':>9s}")
        for label, restart in windows:
            result = results[("window", label, restart)]
            name = f"{label}, {'restart' if restart else 'no restart'}"
            print(f"{name:{width}s} {result['first']:6.1f} dB {result['second']:6.1f} dB"
                  + "".join(f" {result['edges'][edge]:6.1f} dB" for edge in EDGES))
        result = results[("window", "specified", True)]
        rejected = results[("window", "specified", False)]
        passed = abs(result["second"] - result["first"]) <= 1.0
        discriminates = abs(rejected["second"] - rejected["first"]) > 1.0
        print(f"window, restart: window 1 reads within 1 dB of window 0, {verdict('window', passed)}")
        print(f"window, no restart: window 1 reads more than 1 dB from window 0, "
              f"{verdict('window without restart', discriminates)}")

    print(f"acquisition study took {time.time() - started:.0f} s, "
          f"{'failed: ' + ', '.join(failures) if failures else 'every criterion passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
