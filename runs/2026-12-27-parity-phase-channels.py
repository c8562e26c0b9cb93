#!/usr/bin/env python3
# One-lane against two-lane MER over the first sweep on channels of parity_phase's kind
#
# Usage: runs/2026-12-27-parity-phase-channels.py MODEL_DIR SEED SP_OFFSET PLC_START CP_START CP_STEP
# MODEL_DIR holds mer_model.py, channel.py and gen_cases.py, for example model/ or a folder with
# an older mer_model.py beside the current channel.py and gen_cases.py, which gives
# parity_phase_stream.

import sys

sys.path.insert(0, sys.argv[1])
from gen_cases import CaseWriter, mer_readings, parity_phase_stream  # noqa: E402

seed, sp_offset, plc_start, pilot_start, pilot_step = (int(value) for value in sys.argv[2:7])

# Run the sequence of case parity_phase on this channel
case = CaseWriter("channels")
parity_phase_stream(case, seed, sp_offset, plc_start, pilot_start, pilot_step, 45.0)

# Report the mean MER of the first eight measured symbols and of the eight after the sweep
result = {}
for lanes, model in case.models.items():
    readings = mer_readings(model.records)
    result[lanes] = (sum(readings[:8]) / 8, sum(readings[4:]) / 8)
print(f"seed {seed} sp_offset {sp_offset} plc {plc_start} pilots {pilot_start}/{pilot_step}: "
      f"first eight {result[1][0]:.2f} / {result[2][0]:.2f} dB, after the sweep {result[1][1]:.2f} / {result[2][1]:.2f} dB "
      f"(one lane / two lanes)", flush=True)
