#!/usr/bin/env python3
# One lane against two lanes under a random walk of the common phase

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor

from echo_study import reading
from gen_cases import PARITY_MER_TOLERANCE_DB, CaseWriter, parity_phase_stream

# Channel of case parity_phase, measured over the symbols after the first sweep
SEED = 2002
SP_OFFSET = 90
PLC_START = 3306
PILOT_START = 50
PILOT_STEP = 81
MEASURED_SYMBOLS = 260

# SNR in dB and rms step of the common phase a symbol in rad
CONDITIONS = [(45.0, 0.01), (45.0, 0.004), (38.0, 0.01)]


def run(condition):
    mer_db, phase_walk = condition
    started = time.time()
    case = CaseWriter("phase_walk")
    parity_phase_stream(case, SEED, SP_OFFSET, PLC_START, PILOT_START, PILOT_STEP, mer_db,
                        phase_walk=phase_walk, measured=(0, MEASURED_SYMBOLS))
    readings = {lanes: reading(model.records) for lanes, model in case.models.items()}
    return condition, readings, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Compare one lane's MER with two lanes' under phase noise")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    # Run every condition on the same symbols at both lane counts
    failed = 0
    print(f"phase walk: {MEASURED_SYMBOLS} symbols after the first sweep, "
          f"one lane must read within {PARITY_MER_TOLERANCE_DB} dB of two lanes", flush=True)
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for (mer_db, phase_walk), readings, seconds in pool.map(run, CONDITIONS):
            shortfall = readings[2] - readings[1]
            verdict = "pass" if shortfall <= PARITY_MER_TOLERANCE_DB else "FAIL"
            failed += verdict == "FAIL"
            print(f"  {mer_db:.0f} dB, {phase_walk} rad a symbol: one lane {readings[1]:.2f} dB, "
                  f"two lanes {readings[2]:.2f} dB, {shortfall:+.2f} dB short: {verdict} ({seconds:.0f} s)", flush=True)
    print(f"phase walk: {'FAILED' if failed else 'passed'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
