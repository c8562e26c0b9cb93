#!/usr/bin/env python3
# One-lane against two-lane MER over the first sweep on channels of parity_phase's kind
#
# Usage: runs/2026-12-27-parity-phase-channels.py MODEL_DIR SEED SP_OFFSET PLC_START CP_START CP_STEP
# MODEL_DIR holds mer_model.py, channel.py and gen_cases.py, for example model/ or a folder with
# an older mer_model.py beside the current channel.py and gen_cases.py.

import cmath
import sys

sys.path.insert(0, sys.argv[1])
from gen_cases import (CONTINUOUS, DRAIN_CYCLES, EXCLUDED, MEASURE_START, PLC_ENABLE, REG_CONTROL,  # noqa: E402
                       REG_PLC_START, REG_SP_OFFSET, SWEEP_SYMBOLS, CaseWriter, Channel, mark, mer_readings,
                       new_map, outside_class_3, smooth, spread, symbol_beats)

seed, sp_offset, plc_start, cp_start, cp_step = (int(value) for value in sys.argv[2:7])

# Build the map and the channel
bands = [(0, 40), (1500, 1700), (plc_start, plc_start + 8), (3000, 3040), (4056, 4096)]
entries = new_map(4096, 6)
for low, high in bands:
    mark(entries, range(low, high), EXCLUDED)
mark(entries, spread(cp_start, 4050, cp_step, avoid=[(low - 4, high + 4) for low, high in bands]), CONTINUOUS)
channel = Channel(seed=seed, gain=0.3, phase=0.4, echo=True, mer_db=45.0, phase_step=0.0, phase_jitter=0.0)
transmitted = outside_class_3(channel, entries, sp_offset, plc_start)
flat = 0.7 / channel.gain * cmath.exp(-1j * channel.phase)

# Lock and run the first sweep, measured from its last four symbols to eight after it
case = CaseWriter("channels")
case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
case.write(REG_SP_OFFSET, sp_offset)
case.write(REG_PLC_START, plc_start)
case.load_map(entries)
case.coef_init((round(flat.real * 4096) & 0xFFFF) | (round(flat.imag * 4096) & 0xFFFF) << 16)
beats = []
for c in range(-18, -8):
    beats += symbol_beats(*transmitted(c), 95)
case.stream(beats)
case.wait(DRAIN_CYCLES)
beats = []
for j in range(8):
    beats += symbol_beats(*transmitted(j - 8, j), 95)
for c in range(SWEEP_SYMBOLS - 4):
    beats += symbol_beats(*transmitted(c), 95)
case.stream(beats)
case.command(MEASURE_START)
beats = []
for c in range(SWEEP_SYMBOLS - 4, SWEEP_SYMBOLS + 8):
    beats += symbol_beats(*transmitted(c), 95)
case.stream(beats)
case.wait(DRAIN_CYCLES)

# Report the mean MER of the first eight measured symbols and of the eight after the sweep
result = {}
for lanes, model in case.models.items():
    readings = mer_readings(model.records)
    result[lanes] = (sum(readings[:8]) / 8, sum(readings[4:]) / 8)
print(f"seed {seed} sp_offset {sp_offset} plc {plc_start} pilots {cp_start}/{cp_step}: "
      f"first eight {result[1][0]:.2f} / {result[2][0]:.2f} dB, after the sweep {result[1][1]:.2f} / {result[2][1]:.2f} dB "
      f"(one lane / two lanes)", flush=True)
