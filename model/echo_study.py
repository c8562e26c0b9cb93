#!/usr/bin/env python3
# Echo study of the interpolation rule

import argparse
import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor

from channel import Channel, symbol_beats
from mer_model import (REG_COEF_INIT_VALUE, REG_COMMAND, REG_CONTROL, REG_PLC_START,
                       REG_SP_OFFSET, SWEEP_SYMBOLS, MerModel)

SP_OFFSET = 21
PLC_START = 4088
IDLE = 92
MEASURED_SYMBOLS = 8


def study_map(profile):
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([profile]) * 4096
    for k in range(PLC_START, PLC_START + 8):
        entries[k] = 0x30
    for n, k in enumerate(range(24, 4080, 64)):
        entries[k + n % 2] = 0x10 | profile
    return entries


def load_map(model, entries):
    for n in range(0, 8192, 4):
        model.apb_write(0x2000 + n, int.from_bytes(entries[n:n + 4], "little"))


def reading(records):
    total = count = 0
    for _, data in records:
        if data >> 60 == 1:
            total += data & (1 << 40) - 1
            count += data >> 40 & 0x1FFF
    return 10 * math.log10(count * (1 << 20) / total)


def run(label, interpolate_every_symbol, shift, sweeps, mer_db, profile, drift, options):
    model = MerModel(2, interpolate_every_symbol=interpolate_every_symbol, **options)
    channel = Channel(seed=808, echo=True, mer_db=mer_db, phase_step=drift,
                      phase_jitter=drift / 4)
    entries = study_map(profile)

    def send(c, preamble_symbol=None):
        values = channel.symbol(entries, scattered_phase=(SP_OFFSET + c) % 128,
                                plc_start=PLC_START, preamble_symbol=preamble_symbol)
        model.stream(symbol_beats(*values, IDLE))
        model.wait(256)

    # Configure and lock
    load_map(model, entries)
    model.apb_write(REG_CONTROL, 0x8 | shift << 4)
    model.apb_write(REG_SP_OFFSET, SP_OFFSET)
    model.apb_write(REG_PLC_START, PLC_START)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    for j in range(8):
        send(j - 8, j)
        if j == 0:
            model.apb_write(REG_COMMAND, 4)
            model.wait(1100)
    if not model.locked:
        raise RuntimeError(f"{label}: no lock, score {model.plc_score}")

    # Measure eight symbols after each sweep, the first sweep with its lead-in
    readings = []

    def take_reading():
        readings.append(reading(model.take_records()))
        print(f"  {label}: sweep {len(readings)} reads {readings[-1]:.1f} dB", flush=True)

    starts = [SWEEP_SYMBOLS + 128 * n for n in range(sweeps)]
    for c in range(starts[-1] + MEASURED_SYMBOLS):
        if c in starts:
            model.apb_write(REG_COMMAND, 1)
        elif c - MEASURED_SYMBOLS in starts:
            model.apb_write(REG_COMMAND, 2)
            take_reading()
        send(c)
    take_reading()
    return readings


def main():
    parser = argparse.ArgumentParser(description="MER after the first sweep with a 0.5 us, -25 dBc echo")
    parser.add_argument("--sweeps", type=int, default=2)
    parser.add_argument("--mer", type=float, default=45.0, help="noise MER of the channel in dB")
    parser.add_argument("--profile", type=int, default=6, help="data profile, bits per subcarrier")
    parser.add_argument("--drifts", type=float, nargs="+", default=[0.0, 0.004],
                        help="common phase steps in rad a symbol")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--proposed", action="store_true",
                        help="leave continuous pilots out of interpolation and hold the end anchors to the edges")
    arguments = parser.parse_args()
    options = {"interpolate_continuous": False, "hold_edges": True} if arguments.proposed else {}

    # 64-QAM by default, because the slicer's reading saturates near 36 dB at 4096-QAM
    started = time.time()
    runs = [(every, shift, drift) for drift in arguments.drifts for shift in (0, 2)
            for every in (False, True)]
    print(f"echo study: profile {arguments.profile}, echo 0.5 us at -25 dBc, "
          f"noise MER {arguments.mer:.1f} dB, {arguments.sweeps} sweeps, {len(runs)} runs"
          f"{', proposed acquisition rule' if arguments.proposed else ''}", flush=True)

    def label(every, shift, drift):
        return f"{'every symbol' if every else 'first sweep'}, shift {shift}, drift {drift:g}"

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run, label(*key), key[0], key[1], arguments.sweeps,
                                    arguments.mer, arguments.profile, key[2], options)
                   for key in runs}
        results = {key: future.result() for key, future in futures.items()}

    print(f"{'interpolation, SMOOTH_SHIFT, drift':40s}"
          + "".join(f"  sweep {n + 1:d}" for n in range(arguments.sweeps)))
    for key, readings in results.items():
        print(f"{label(*key):40s}" + "".join(f"  {value:5.1f} dB" for value in readings))

    # Require the first-sweep rule to clear the every-symbol reading by 6 dB
    failures = 0
    for drift in arguments.drifts:
        fixed = results[(False, 0, drift)][0]
        rejected = results[(True, 0, drift)][0]
        verdict = "pass" if fixed >= rejected + 6.0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"drift {drift:g}: first sweep {fixed:.1f} dB, every symbol {rejected:.1f} dB, {verdict}")
    print(f"echo study took {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
