#!/usr/bin/env python3
# MER analyzer test cases

import argparse
import math
import os
import random
import shutil
import sys
import time

from channel import PILOT_AMPLITUDE, Channel, symbol_beats
from mer_model import (COEF_BASE, MAP_BASE, PROFILES, REG_COEF_INIT_VALUE, REG_COMMAND, REG_CONTROL,
                       REG_DROP_COUNT, REG_ID, REG_PHASE, REG_PLC_START, REG_PLC_THRESHOLD,
                       REG_POINT_COUNT, REG_POINT_FIRST, REG_SP_OFFSET, REG_STATUS,
                       REG_SYMBOL_COUNT, SUM_BASE, SWEEP_SYMBOLS, MerModel, preamble_bit)

UPSTREAM = 0x1
FFT_8K = 0x2
WINDOW_1 = 0x4
PLC_ENABLE = 0x8

MEASURE_START = 0x1
MEASURE_STOP = 0x2
COEF_INIT = 0x4
PLC_RELOCK = 0x8

IDLE_4K = 92
IDLE_8K = 184
DRAIN_CYCLES = 256

# Grids of host pilots that case starved_grids steps through
STARVED_GRIDS = (5, 7, 8, 12, 16)
INIT_CYCLES = 1100

# One lane's MER after the first sweep against two lanes' and the channel's, in dB
PARITY_MER_TOLERANCE_DB = 0.3
CHANNEL_MER_TOLERANCE_DB = 1.8

# Phase applied after a step of the common phase against the step, in binary angle (0.35 degree)
STEP_TOLERANCE = 64

DATA = 0
CONTINUOUS = 1
HOST_PILOT = 2
EXCLUDED = 3


def smooth(shift):
    return shift << 4


# Subcarrier maps

def new_map(size, profile):
    entries = bytearray([EXCLUDED << 4] * 8192)
    entries[:size] = bytes([profile]) * size
    return entries


def mark(entries, positions, kind, profile=None):
    for k in positions:
        entries[k] = (kind << 4) | (entries[k] & 15 if profile is None else profile)


def spread(start, stop, step, avoid=()):
    """Return positions about step apart and alternating in parity that miss every range in avoid."""
    positions = []
    for n, k in enumerate(range(start, stop, step)):
        position = k + (n * 5) % 7
        position += (position + n) & 1
        if all(not low <= position < high for low, high in avoid):
            positions.append(position)
    return positions


def pilot_cluster(entries, start, gaps):
    """Lay pairs of host-loaded pilots 4 apart from start, each followed by a pair of continuous pilots."""
    for n in range(gaps + 1):
        mark(entries, [start + 4 * n, start + 4 * n + 1], HOST_PILOT)
        mark(entries, [start + 4 * n + 2, start + 4 * n + 3], CONTINUOUS)


def corner_points(profile):
    """Return eight values inside the removed corners of a cross constellation.

    Each quadrant gets one value with the larger I and one with the larger Q. Both lie
    at least one level inside the corner where it is wider than three levels.
    """
    levels, _, corner, step, _ = PROFILES[profile]
    margin = 1 if corner >= 4 else 0
    small = (2 * (levels // 2 - corner + margin) + 0.6) * step / 2 ** 21
    large = (2 * (levels // 2 - 1 - margin) + 1.4) * step / 2 ** 21
    return [complex(sign_i * a, sign_q * b) for sign_i in (1, -1) for sign_q in (1, -1)
            for a, b in ((large, small), (small, large))]


def map_words(entries):
    return [int.from_bytes(entries[n:n + 4], "little") for n in range(0, 8192, 4)]


# Folder of each lane count's script and expected files, inside the case folder
LANE_FOLDERS = {1: "", 2: "lanes2"}


class CaseWriter:
    def __init__(self, name):
        self.name = name
        self.models = {lanes: MerModel(lanes) for lanes in LANE_FOLDERS}
        self.scripts = {lanes: ["ready always"] for lanes in LANE_FOLDERS}
        self.shared = {}
        self.expected = {lanes: {} for lanes in LANE_FOLDERS}
        self.counters = {}
        self.beats = 0
        self.apb_transfers = 0
        self.started = time.time()

    def _file_name(self, kind):
        number = self.counters.get(kind, 0)
        self.counters[kind] = number + 1
        return f"{kind}{number}.txt"

    def _add(self, line):
        for lines in self.scripts.values():
            lines.append(line)

    def comment(self, text):
        self._add(f"# {text}")

    # Host transfers

    def write(self, address, data, strobe=0xF):
        for model in self.models.values():
            if not model.apb_write(address, data, strobe):
                raise RuntimeError(f"{self.name}: write to {address:#06x} ends with an error")
        self.apb_transfers += 1
        suffix = "" if strobe == 0xF else f" {strobe:x}"
        self._add(f"apb_write {address:04x} {data & 0xFFFFFFFF:08x}{suffix}")

    def read(self, address, mask=0xFFFFFFFF):
        suffix = "" if mask == 0xFFFFFFFF else f" {mask:08x}"
        for lanes, model in self.models.items():
            data, error = model.apb_read(address)
            if error:
                raise RuntimeError(f"{self.name}: read of {address:#06x} ends with an error")
            self.scripts[lanes].append(f"apb_read {address:04x} {data & mask:08x}{suffix}")
        self.apb_transfers += 1

    def error(self, address, write):
        for model in self.models.values():
            failed = not model.apb_write(address, 0) if write else model.apb_read(address)[1]
            if not failed:
                raise RuntimeError(f"{self.name}: {address:#06x} does not give an error")
        self.apb_transfers += 1
        self._add(f"apb_error {address:04x} {int(write)}")

    def command(self, bits):
        self.write(REG_COMMAND, bits)

    def coef_init(self, value=None):
        if value is not None:
            self.write(REG_COEF_INIT_VALUE, value)
        self.command(COEF_INIT)
        self.wait(INIT_CYCLES)
        self.read(REG_STATUS, 0x2)

    def load_map(self, entries):
        name = self._file_name("map")
        words = map_words(entries)
        for model in self.models.values():
            for n, word in enumerate(words):
                model.apb_write(MAP_BASE + 4 * n, word)
        self.apb_transfers += len(words)
        self.shared[name] = [f"{word:08x}" for word in words]
        self._add(f"map_load {name}")

    # Stream and checks

    def wait(self, cycles):
        for model in self.models.values():
            model.wait(cycles)
        self._add(f"wait {cycles}")

    def stream(self, beats):
        name = self._file_name("beats")
        for model in self.models.values():
            model.stream(beats)
        self.beats += len(beats)
        self.shared[name] = [f"{idle << 64 | tuser << 48 | tdata:020x}" for idle, tuser, tdata in beats]
        self._add(f"stream {name}")

    def records(self):
        name = self._file_name("records")
        for lanes, model in self.models.items():
            self.expected[lanes][name] = [f"{last << 64 | data:017x}" for last, data in model.take_records()]
        self._add(f"records {name}")

    def table(self, kind):
        name = self._file_name(kind)
        for lanes, model in self.models.items():
            self.expected[lanes][name] = [f"{word:08x}" for word in model.table(kind)]
        self.apb_transfers += 4096
        self._add(f"{kind} {name}")

    def save(self, root):
        folder = os.path.join(root, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        self._add("end")
        self._write(folder, self.shared)

        # Write each lane count's script and expected files
        for lanes, subfolder in LANE_FOLDERS.items():
            files = dict(self.expected[lanes])
            files["script.txt"] = self.scripts[lanes]
            path = os.path.join(folder, subfolder)
            os.makedirs(path, exist_ok=True)
            self._write(path, files)

        size = sum(os.path.getsize(os.path.join(path, name))
                   for path, _, names in os.walk(folder) for name in names)
        differ = self.scripts[1] != self.scripts[2]
        print(f"  {self.name}: {self.beats} beats, {self.apb_transfers} APB transfers, "
              f"{size / 1e6:.2f} MB, scripts {'differ' if differ else 'agree'} between lane counts, "
              f"{time.time() - self.started:.1f} s", flush=True)
        return self.beats

    @staticmethod
    def _write(folder, files):
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")


def wrap_angle(value):
    value &= 0xFFFF
    return value - (value >> 15 << 16)


def mer_readings(records):
    readings = []
    for _, data in records:
        if data >> 60 == 1:
            readings.append(10 * math.log10((data >> 40 & 0x1FFF) * (1 << 20) / (data & (1 << 40) - 1)))
    return readings


def symbols(channel, entries, count, idle):
    beats = []
    for _ in range(count):
        beats += symbol_beats(*channel.symbol(entries), idle)
    return beats


def warm_up(case, channel, entries, idle=IDLE_4K):
    """Send the first symbol after reset, then reinitialize the coefficients.

    The rotation of the first symbol after reset is not fixed to the bit, so its pilot
    updates are thrown away with a second COEF_INIT. Its CPE uses only equalized values.
    """
    case.comment("first symbol after reset")
    case.stream(symbols(channel, entries, 1, idle))
    case.wait(DRAIN_CYCLES)
    case.coef_init()


# Cases

def acquire_lock(case, transmitted, idle):
    case.comment("preamble symbol 0 is the first symbol after reset")
    case.stream(symbol_beats(*transmitted(-8, 0), idle))
    case.wait(DRAIN_CYCLES)
    case.coef_init()

    case.comment("preamble symbols 1 to 7, lock after the last")
    beats = []
    for j in range(1, 8):
        beats += symbol_beats(*transmitted(j - 8, j), idle)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    for model in case.models.values():
        if not model.locked:
            raise RuntimeError(f"{case.name}: no lock, score {model.plc_score}")


def outside_class_3(channel, entries, sp_offset, plc_start):
    # Send scattered pilots outside class 3 only, as a DOCSIS signal does
    def transmitted(c, preamble_symbol=None):
        values = channel.transmit(entries, plc_start=plc_start, preamble_symbol=preamble_symbol)
        positions = [k for k in range((sp_offset + c) % 128, 4096, 128) if entries[k] >> 4 != EXCLUDED]
        values[positions] = PILOT_AMPLITUDE * channel.signs[positions]
        return channel.receive(values)
    return transmitted


def case_workload():
    case = CaseWriter("workload")
    entries = new_map(4096, 12)
    mark(entries, range(2000, 2200), EXCLUDED)
    mark(entries, spread(24, 4090, 64, avoid=[(996, 1012), (2000, 2200)]), CONTINUOUS)
    channel = Channel(seed=101, mer_db=42.0)

    case.comment("4096-QAM, exclusion band 2000 to 2199, continuous pilots only")
    case.write(REG_CONTROL, smooth(3))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("eight symbols at the shortest period of 2140 cycles")
    case.write(REG_POINT_FIRST, 1000)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 8, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("sums")
    case.table("coefs")
    case.read(REG_SYMBOL_COUNT)
    case.read(REG_DROP_COUNT)
    case.read(REG_STATUS, 0x5)
    return case


def case_profiles():
    case = CaseWriter("profiles")
    entries = new_map(4096, 0)
    for profile in range(1, 15):
        start = 64 + 256 * (profile - 1)
        mark(entries, range(start, start + 256), DATA, profile)
    mark(entries, range(3648, 3712), DATA, 15)
    mark(entries, range(3712, 3840), EXCLUDED)
    mark(entries, range(3840, 4096), DATA, 6)
    mark(entries, spread(40, 4090, 67, avoid=[(1180, 1200), (3712, 3840)]), CONTINUOUS)
    mark(entries, [333, 1777, 2900, 3333], HOST_PILOT)
    channel = Channel(seed=202, mer_db=38.0)

    case.comment("profiles 1 to 14 in blocks of 256, 0 and 15 unmeasured")
    case.write(REG_CONTROL, smooth(2))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    # Put every corner value on two neighbours, so that one lane meets each in either parity
    overrides = {}
    for profile in (5, 7, 9, 11, 13):
        start = 80 + 256 * (profile - 1)
        positions = [k for k in range(start, start + 32) if entries[k] >> 4 == DATA]
        for n, value in enumerate(corner_points(profile)):
            overrides[positions[2 * n]] = overrides[positions[2 * n + 1]] = value

    # Drive the recorded points to full scale in all four quadrants
    # With W = 4 the equalized values lie at the 16-bit limits, and the derotation by the
    # carrier phase carries one component of each beyond them.
    full_scale = {}
    for n, (sign_i, sign_q) in enumerate(((1, 1), (-1, -1), (-1, 1), (1, -1))):
        full_scale[1184 + 2 * n] = full_scale[1185 + 2 * n] = 6 * complex(sign_i, sign_q)

    case.comment("four measured symbols, points in the removed corners of profiles 5 to 13")
    case.comment("full-scale inputs at the recorded points of the last two, which saturate the derotator")
    case.write(REG_POINT_FIRST, 1184)
    case.comment("POINT_COUNT above 8 records eight points")
    case.write(REG_POINT_COUNT, 15)
    case.command(MEASURE_START)
    beats = []
    for n in range(4):
        values = channel.transmit(entries)
        for k, value in list(overrides.items()) + (list(full_scale.items()) if n >= 2 else []):
            values[k] = value
        beats += symbol_beats(*channel.receive(values), IDLE_4K)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("sums")
    return case


def case_plc():
    case = CaseWriter("plc")
    sp_offset = 37
    plc_start = 4088
    entries = new_map(4096, 10)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, range(2600, 2700), EXCLUDED)

    # Keep continuous pilots and points off the scattered positions of this run
    residues = [(k - sp_offset) % 128 for k in range(4096)]
    candidates = spread(20, 4080, 53, avoid=[(1350, 1372), (2600, 2700)])
    mark(entries, [k for k in candidates if residues[k] > 8], CONTINUOUS)

    # At this gain 1/H is about 1.85 against COEF_INIT_VALUE 1.0
    channel = Channel(seed=303, gain=0.135, echo=True, mer_db=40.0, phase_step=0.004, phase_jitter=0.0)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    case.comment("PLC at 4088, scattered pilots from SP_OFFSET 37, 0.5 us echo at -25 dBc, 1/H near 1.85")
    case.comment("constant carrier offset of 0.004 rad a symbol")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(1))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.write(REG_PLC_THRESHOLD, 52)
    case.load_map(entries)
    case.coef_init(0x00004000)

    acquire_lock(case, transmitted, IDLE_4K)
    case.read(REG_STATUS, 0x1)

    case.comment("first sweep, coefficients after 3 symbols, after the lead-in and after 20 symbols")
    case.write(REG_POINT_FIRST, 1357)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    for first, last in ((0, 3), (3, 16), (16, 20)):
        beats = []
        for c in range(first, last):
            beats += symbol_beats(*transmitted(c), IDLE_4K)
        case.stream(beats)
        case.wait(DRAIN_CYCLES)
        case.records()
        case.table("coefs")
        case.read(REG_STATUS, 0x007FFF0D)
    case.table("sums")

    # Send the preamble at 2 LSB on I alone, so that every product lies a few LSB from zero
    # and the lock needs all 56 signs right
    case.comment("relock, then a preamble at 2 LSB that must reach the full score of 56")
    case.command(MEASURE_STOP)
    case.command(PLC_RELOCK)
    case.read(REG_STATUS, 0x1)
    case.write(REG_PLC_THRESHOLD, 56)
    beats = []
    for j in range(8):
        x_i, x_q = transmitted(20 + j)
        for i in range(8):
            x_i[plc_start + i] = 2 - 4 * preamble_bit(j, i)
            x_q[plc_start + i] = 0
        beats += symbol_beats(x_i, x_q, IDLE_4K)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    for model in case.models.values():
        if not model.locked or model.plc_score != 56:
            raise RuntimeError(f"plc: weak preamble scored {model.plc_score}, locked {model.locked}")
    case.read(REG_STATUS, 0x1)
    return case


def probe_section(case):
    """Measure an OFDMA probe, whose map holds no continuous pilot, from reset."""
    entries = new_map(4096, 8)
    mark(entries, [k for k in range(4096) if k % 16 in (0, 7)], HOST_PILOT)
    channel = Channel(seed=808, mer_db=30.0)

    case.comment("upstream probe, host-loaded pilots at k mod 16 = 0 and 7, no continuous pilot")
    case.write(REG_CONTROL, UPSTREAM)
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries, idle=100)

    case.comment("three measured symbols, each derotated by phase 0 from an empty pilot sum")
    case.write(REG_POINT_FIRST, 2000)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 3, 100))
    case.wait(DRAIN_CYCLES)

    # Refuse a probe whose model no longer reaches about the channel's SNR by the last symbol
    for lanes, model in case.models.items():
        readings = mer_readings(model.records)
        phase = model.register_value(REG_PHASE)
        print(f"  {case.name}: probe, {lanes} lanes, PHASE {phase:#010x}, MER "
              + " ".join(f"{reading:.1f}" for reading in readings) + " dB", flush=True)
        if phase != 0 or readings[-1] < 27.0:
            raise RuntimeError(f"{case.name}: the probe falls short of the channel's SNR with {lanes} lanes")
    case.records()
    case.read(REG_PHASE)
    case.table("sums")
    case.command(MEASURE_STOP)


def case_upstream():
    case = CaseWriter("upstream")
    probe_section(case)

    entries = new_map(4096, 8)
    mark(entries, range(0, 32), EXCLUDED)
    spacings = [2, 3, 5, 7, 11, 16, 24, 31, 40, 57, 64, 77, 96, 113, 127, 128]

    # Lay host pilots at irregular spacings with one gap of 130 in the middle
    anchors = [32]
    for gaps in (spacings * 2, [130], spacings * 2, [128, 100, 90]):
        for gap in gaps:
            anchors.append(anchors[-1] + gap)
    mark(entries, anchors, HOST_PILOT)

    # Open a gap of 128 on each parity and close it with a cluster of eight short gaps
    # Every subcarrier of the cluster is a pilot, so the pilots' own updates take every
    # write cycle and hold the long gap back until the cluster ends. The short gaps hold
    # only continuous pilots, which interpolation leaves alone.
    cluster = anchors[-1] + 288
    mark(entries, [cluster - 128, cluster - 127], HOST_PILOT)
    pilot_cluster(entries, cluster, 8)

    # Put the other continuous pilots where no interpolation reaches
    gap_start = anchors[len(spacings) * 2]
    continuous = list(range(gap_start + 16, gap_start + 128, 19))
    continuous += list(range(cluster + 48, 4090, 21))
    mark(entries, continuous, CONTINUOUS)
    channel = Channel(seed=404, echo=True, mer_db=40.0)

    case.comment("upstream, host-loaded pilots at spacings of 2 to 128 and one of 130")
    case.comment("then a gap of 128 held back by a cluster of pilots")
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("four measured symbols")
    case.write(REG_POINT_FIRST, 3801)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 4, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    case.table("sums")

    # Hold back the interpolation of a downstream sweep symbol with host-loaded pilots
    # above its last anchor, whose own updates and interpolation steps both take a write
    # cycle, so that its gaps still wait when the gaps between the host pilots 16 to 41 of
    # the upstream symbol after it close. The sweep rule would leave out those entries
    # (offsets 16 to 40 of the pilot pattern), so the upstream interpolation is complete
    # only if every open gap keeps its own mode. The host pilots lie on both parities, so
    # that one lane finds short gaps there in either parity. Three of them queue behind the
    # two downstream gaps, and the fifth open gap takes a slot of the upper half.
    sp_offset = 8
    plc_start = 2080
    sweep_symbols = 40
    last_anchor = 3968 + (sp_offset + sweep_symbols - 1) % 128
    entries = new_map(4096, 8)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, spread(96, 3900, 61, avoid=[(plc_start - 8, plc_start + 16)]), CONTINUOUS)
    mark(entries, range(last_anchor + 8, 4096), HOST_PILOT)
    mark(entries, [k for k in range(16, 42) if k % 4 < 2], HOST_PILOT)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    case.comment("downstream, PLC at 2080, host-loaded pilots from the last scattered pilot on")
    case.command(MEASURE_STOP)
    case.write(REG_CONTROL, PLC_ENABLE | smooth(1))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)

    case.comment("preamble symbols 0 to 7, lock after the last")
    beats = []
    for j in range(8):
        beats += symbol_beats(*transmitted(j - 8, j), IDLE_4K)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    for model in case.models.values():
        if not model.locked:
            raise RuntimeError(f"upstream: no lock, score {model.plc_score}")
    case.read(REG_STATUS, 0x1)

    case.comment(f"{sweep_symbols} symbols of the first sweep, then one upstream symbol after 64 idle cycles")
    beats = []
    for c in range(sweep_symbols):
        beats += symbol_beats(*transmitted(c), IDLE_4K)
    case.stream(beats)
    case.write(REG_CONTROL, UPSTREAM | PLC_ENABLE | smooth(1))
    case.stream(symbol_beats(*channel.symbol(entries, plc_start=plc_start), 64))
    case.wait(DRAIN_CYCLES)
    case.read(REG_STATUS, 0x0000FF0D)
    case.table("coefs")
    return case



def upstream_grid(spacing, second, share, seed):
    """Lay host pilots at k mod spacing = 0 and second from 64 to 4000, with a share of the rest continuous."""
    entries = new_map(4096, 8)
    pilots = [k for k in range(64, 4001) if k % spacing in (0, second)]
    mark(entries, pilots, HOST_PILOT)
    between = [k for k in range(pilots[0] + 1, pilots[-1]) if k % spacing not in (0, second)]
    picker = random.Random(seed)
    mark(entries, sorted(picker.sample(between, round(share * len(between)))), CONTINUOUS)
    return entries


def case_upstream_pilots():
    case = CaseWriter("upstream_pilots")
    entries = upstream_grid(64, 31, 0.02, 505)
    channel = Channel(seed=505, mer_db=18.0)

    # Start 0.4 rad off the channel's phase
    angle = channel.phase + 0.4
    start_i = round(16384 * math.cos(angle))
    start_q = round(-16384 * math.sin(angle))

    case.comment("upstream, host-loaded pilots at k mod 64 = 0 and 31, 2% continuous pilots between them")
    case.comment("COEF_INIT_VALUE 0.4 rad off the channel, SNR 18 dB")
    case.write(REG_CONTROL, UPSTREAM | smooth(0))
    case.load_map(entries)
    case.coef_init((start_q & 0xFFFF) << 16 | start_i & 0xFFFF)
    warm_up(case, channel, entries)

    case.comment("two symbols at step 2^0, then four measured symbols at 2^-4")
    case.stream(symbols(channel, entries, 2, IDLE_4K))
    case.write(REG_CONTROL, UPSTREAM | smooth(4))
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 4, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    case.read(REG_PHASE)
    return case


def coefficient_at(angle):
    """Return the COEF_INIT_VALUE of gain 4 turned by -angle, which is 1/H at the channel's phase."""
    value_i = round(16384 * math.cos(angle))
    value_q = round(-16384 * math.sin(angle))
    return (value_q & 0xFFFF) << 16 | value_i & 0xFFFF


def case_probe_after_downstream():
    case = CaseWriter("probe_after_downstream")
    channel = Channel(seed=707, mer_db=30.0)
    downstream = new_map(4096, 8)
    mark(downstream, sorted(random.Random(707).sample(range(4096), 82)), CONTINUOUS)
    probe = new_map(4096, 8)
    mark(probe, [k for k in range(4096) if k % 16 in (0, 7)], HOST_PILOT)

    case.comment("downstream, not locked, 2% continuous pilots, COEF_INIT_VALUE 100 degrees off 1/H, 30 dB")
    case.write(REG_CONTROL, smooth(3))
    case.load_map(downstream)
    case.coef_init(coefficient_at(channel.phase - math.radians(100)))
    case.stream(symbols(channel, downstream, 2, 100))
    case.wait(DRAIN_CYCLES)
    case.read(REG_PHASE)

    case.comment("upstream probe, host-loaded pilots at k mod 16 = 0 and 7, no continuous pilot, 1/H")
    case.load_map(probe)
    case.coef_init(coefficient_at(channel.phase))
    case.write(REG_CONTROL, UPSTREAM | smooth(0))

    case.comment("two measured symbols at step 2^0, the first derotated by phase 0, then two at 2^-4")
    case.command(MEASURE_START)
    case.stream(symbols(channel, probe, 2, 100))
    case.write(REG_CONTROL, UPSTREAM | smooth(4))
    case.stream(symbols(channel, probe, 2, 100))
    case.wait(DRAIN_CYCLES)

    # Refuse a probe that starts from the downstream phase or falls short of the channel's SNR
    # The last two symbols cover both parities of one lane.
    for lanes, model in case.models.items():
        readings = mer_readings(model.records)
        first_stale = model.records[0][1] >> 53 & 1
        first_phase = model.records[1][1] >> 16 & 0xFFFF
        print(f"  {case.name}: {lanes} lanes, first probe symbol stale {first_stale} at phase {first_phase:#06x}, "
              "MER " + " ".join(f"{reading:.1f}" for reading in readings) + " dB", flush=True)
        if not first_stale or first_phase != 0 or min(readings[-2:]) < 27.0:
            raise RuntimeError(f"{case.name}: the probe falls short of the channel's SNR with {lanes} lanes")
    case.records()
    case.read(REG_PHASE)
    case.table("coefs")
    return case


def case_upstream_gaps():
    case = CaseWriter("upstream_gaps")
    channel = Channel(seed=606, mer_db=35.0)
    grids = [(16, 7, 0.02), (8, 3, 0.05), (4, 1, 0.05)]

    case.comment("upstream, one symbol for each grid of host-loaded pilots with continuous pilots between")
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(upstream_grid(*grids[0], 606))
    case.coef_init(0x00004000)
    warm_up(case, channel, upstream_grid(*grids[0], 606))
    for spacing, second, share in grids:
        entries = upstream_grid(spacing, second, share, 606 + spacing)
        case.comment(f"pilots at k mod {spacing} = 0 and {second}, {round(100 * share)}% continuous pilots")
        case.load_map(entries)
        case.coef_init()
        case.stream(symbols(channel, entries, 1, IDLE_4K))
        case.wait(DRAIN_CYCLES)
        case.table("coefs")
    return case


def case_short_gaps():
    case = CaseWriter("short_gaps")
    sp_offset = 21
    plc_start = 1040
    entries = new_map(4096, 10)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, spread(40, 4080, 97, avoid=[(plc_start - 8, plc_start + 16)]), CONTINUOUS)
    channel = Channel(seed=707, echo=True, mer_db=40.0, phase_jitter=0.0)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    case.comment("downstream, PLC at 1040, scattered pilots from SP_OFFSET 21, 0.5 us echo at -25 dBc")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(2))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)

    acquire_lock(case, transmitted, IDLE_4K)
    case.read(REG_STATUS, 0x1)

    case.comment("first sweep, pairs of symbols with 92, 8, 4, 1 and 0 idle cycles before each")
    case.command(MEASURE_START)
    beats = []
    c = 0
    for idle in (IDLE_4K, 8, 4, 1, 0):
        for _ in range(2):
            beats += symbol_beats(*transmitted(c), idle)
            c += 1
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")

    # Leave the last gap of an upstream symbol waiting behind the shorter gaps of the next
    # Host pilots 56 apart on each parity keep every lane cycle busy with gaps of about 28
    # steps, and the gap of 128 at the top closes only with the window's last beat. The
    # odd subcarriers of that gap are continuous pilots, so with one lane an odd symbol
    # writes in every cycle up to its own last beat too. A store that served by length
    # alone would hold the top gap back until the stream reached those entries again.
    even_pilots = list(range(3966 % 56, 3967, 56))
    entries = new_map(4096, 8)
    mark(entries, [0, 1, 4094, 4095] + even_pilots + [k + 1 for k in even_pilots], HOST_PILOT)
    mark(entries, range(3969, 4094, 2), CONTINUOUS)

    case.comment("upstream, host-loaded pilot pairs at k mod 56 = 46 and 47 up to 3967, then 4094 and 4095")
    case.comment("continuous pilots on the odd subcarriers between 3967 and 4095")
    case.command(MEASURE_STOP)
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(entries)
    case.coef_init(0x00004000)
    case.stream(symbols(channel, entries, 1, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.coef_init()

    case.comment("four measured symbols without idle cycles between them")
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 4, 0))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def case_held_gap():
    case = CaseWriter("held_gap")
    channel = Channel(seed=808, mer_db=35.0)

    # Leave a gap of the window before waiting behind a chain of shorter gaps of the next
    # Each parity has host pilots 42 apart, so every lane cycle is busy. The even top gap of
    # 128 closes with the window's last beat, and the odd top gap of 62 is still open at
    # the next window's first beat, so the next even chain queues behind it. A store that
    # tagged every gap with the same window would serve the even top gap after that chain
    # and write it only when the stream had reached it again.
    even_pilots = list(range(0, 3966, 42)) + [3966, 4094]
    odd_pilots = list(range(1, 4034, 42)) + [4095]
    entries = new_map(4096, 8)
    mark(entries, even_pilots + odd_pilots, HOST_PILOT)

    case.comment("upstream, host-loaded pilots 42 apart on each parity, even top gap 128, odd top gap 62")
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("four measured symbols without idle cycles between them")
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 4, 0))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def case_held_cut():
    # Keep a cut symbol's gaps ahead of the chain of the next symbol of its parity
    # Each parity has host pilots 24 apart up to 480, a gap of 38 steps above it and one of
    # 12 steps above that. The third symbol is cut when the short gap closes and a symbol cut
    # after one beat follows, so the next symbol of the cut symbol's parity reads the long gap
    # right after its own chain from the bottom has passed. A store that served that chain
    # before the cut symbol's gaps would leave the long gap unwritten there.
    case = CaseWriter("held_cut")
    channel = Channel(seed=818, mer_db=35.0)
    even_pilots = list(range(0, 481, 24)) + [558, 584] + list(range(608, 3966, 24)) + [3966, 4094]
    odd_pilots = [pilot + 1 for pilot in even_pilots]
    entries = new_map(4096, 8)
    mark(entries, even_pilots + odd_pilots, HOST_PILOT)

    case.comment("upstream, host-loaded pilots 24 apart on each parity but for gaps of 78 and 26 above 480")
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("measured symbols without idle cycles, the third cut after 293 beats, the fourth after one beat")
    case.command(MEASURE_START)
    beats = symbols(channel, entries, 2, 0)
    beats += symbol_beats(*channel.symbol(entries), 0)[:293]
    beats += symbol_beats(*channel.symbol(entries), 0)[:1]
    beats += symbols(channel, entries, 1, 0)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def grid30_case(name, seed, stream_text, build_beats):
    """Host pilots 30 apart on each parity, upstream, with the stream that build_beats gives."""
    case = CaseWriter(name)
    channel = Channel(seed=seed, mer_db=35.0)
    even_pilots = list(range(3966 % 30, 3967, 30)) + [4094]
    odd_pilots = list(range(4095 % 30, 4096, 30))
    entries = new_map(4096, 8)
    mark(entries, even_pilots + odd_pilots, HOST_PILOT)

    case.comment("upstream, host-loaded pilots 30 apart on each parity from 6 and 15, even top gap 128")
    case.write(REG_CONTROL, UPSTREAM | smooth(1))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment(stream_text)
    case.command(MEASURE_START)
    case.stream(build_beats(channel, entries))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def case_equal_gaps():
    # Keep five equal gaps waiting and read their entries one symbol later
    # Host pilots 30 apart on each parity give gaps of 14 steps, and the even top gap of
    # 128 closes with the window's last beat, so five gaps wait early in every odd symbol.
    # With one lane the even symbol cut after one beat reaches no pilot, so the next odd
    # symbol reads the entries of the odd symbol before. A store that lost the arrival
    # order of equal gaps would leave one of them waiting until the stream had passed it.
    def build_beats(channel, entries):
        beats = symbols(channel, entries, 3, 0)
        beats += symbol_beats(*channel.symbol(entries), 0)[:1]
        beats += symbols(channel, entries, 1, 0)
        return beats

    return grid30_case("equal_gaps", 919, "measured symbols without idle cycles, the fourth cut after one beat",
                       build_beats)


def upstream_spacing_case(name, pilots, map_text, idles):
    """Host pilots at the given subcarriers, upstream, measured symbols at the given idle cycles."""
    case = CaseWriter(name)
    channel = Channel(seed=929, mer_db=35.0)
    entries = new_map(4096, 8)
    mark(entries, pilots, HOST_PILOT)

    case.comment(f"upstream, host-loaded pilots {map_text}")
    case.write(REG_CONTROL, UPSTREAM | smooth(2))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries, idle=120)

    case.comment("measured symbols 120, 92, 64 and 0 idle cycles apart")
    case.command(MEASURE_START)
    beats = []
    for idle in idles:
        beats += symbol_beats(*channel.symbol(entries), idle)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def case_dense_pilots():
    # Let the next symbol's pilots take every write cycle while the last gap still waits
    # Every subcarrier below 3,968 is a host pilot, so each lane writes an update in every
    # cycle of a symbol until its stream reaches the top gap of 128, which closes with
    # the window's last beat. The next symbol reads that gap about 2,000 cycles after
    # its first beat, whatever the idle time before it.
    return upstream_spacing_case("dense_pilots", list(range(3968)) + [4095],
                                 "on every subcarrier below 3968 and at 4095",
                                 (120, 120, 92, 92, 64, 64, 0, 0))


def case_starved_gap():
    # Open a one-step gap at every beat while the last gap still has writes left
    # Host pilots on every even subcarrier open a one-step gap on the odd parity at every
    # beat. Those go out on the pilot update's path, so the store is left to the earlier
    # symbol's top gap (3,966 to 4,094), which must be written before the next symbol reads it.
    return upstream_spacing_case("starved_gap", list(range(0, 3968, 2)) + [4094],
                                 "on every even subcarrier below 3968 and at 4094",
                                 (120, 120, 92, 64, 0, 0))


def grouped_spacing_case(name, seed, pilots, map_text, warm_symbols, warm_comment, group, idles,
                         groups_text, echo=False, drain=False):
    """Host pilots on a 64-QAM upstream map, measured symbols in groups at falling spacings."""
    case = CaseWriter(name)
    channel = Channel(seed=seed, mer_db=30.0, echo=echo)
    entries = new_map(4096, 6)
    mark(entries, pilots, HOST_PILOT)

    case.comment(f"upstream, 64-QAM, host-loaded pilots {map_text}, 30 dB{', echo' if echo else ''}")
    case.write(REG_CONTROL, UPSTREAM | smooth(2))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries, idle=120)

    if warm_comment:
        case.comment(warm_comment)
    case.stream(symbols(channel, entries, warm_symbols, 120))
    case.wait(DRAIN_CYCLES)

    case.comment(f"measured symbols in groups of {groups_text}")
    case.command(MEASURE_START)
    beats = []
    for idle in idles:
        beats += symbols(channel, entries, group, idle)
        if drain:
            case.stream(beats)
            case.wait(DRAIN_CYCLES)
            beats = []
    if beats:
        case.stream(beats)
        case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    return case


def case_starved_spacing():
    # Step the spacing of starved_gap's symbols down to 32 idle cycles
    # The even host pilots open a one-step gap on the odd parity at every beat, and the top
    # gap from 3,968 to 4,094 closes with the window's last beat. Each next symbol must still
    # read that gap's new coefficients, whatever its spacing.
    return grouped_spacing_case("starved_spacing", 939, list(range(0, 3968, 2)) + [4094],
                                "on every even subcarrier below 3968 and at 4094",
                                4, "four unmeasured symbols", 4, (120, 92, 80, 64, 32),
                                "four, 120, 92, 80, 64 and 32 idle cycles apart")


def case_starved_grid():
    # Open a two-step gap on the odd parity every other beat while the last gap has writes left
    # Host pilots on every fourth subcarrier give the odd lane two steps every other beat,
    # which would take its fill path in every cycle, and the top gap from 3,968 to 4,094
    # closes with the window's last beat. The lower step of each short gap goes out on the
    # pilot update's path, so each next symbol reads the top gap as written, down to 0 idle
    # cycles.
    return grouped_spacing_case("starved_grid", 949, list(range(0, 3969, 4)) + [4094],
                                "on every fourth subcarrier up to 3968 and at 4094",
                                4, "four unmeasured symbols", 4, (120, 92, 80, 64, 32, 16, 0),
                                "four, 120, 92, 80, 64, 32, 16 and 0 idle cycles apart, drained between groups",
                                echo=True, drain=True)


def case_starved_grid6():
    # Open a three-step gap on the odd parity every third beat while the last gap has writes left
    # Host pilots on every sixth subcarrier give the odd lane three steps every third beat,
    # which take its fill path in every cycle, and the top gap from 3,966 to 4,094 closes
    # with the window's last beat. The earlier window's path writes that gap while the fill
    # path serves the next symbol's gaps, so each next symbol reads it as written, down to
    # 0 idle cycles.
    return grouped_spacing_case("starved_grid6", 951, list(range(0, 3969, 6)) + [4094],
                                "on every sixth subcarrier up to 3966 and at 4094",
                                4, "four unmeasured symbols", 4, (120, 92, 80, 64, 32, 16, 0),
                                "four, 120, 92, 80, 64, 32, 16 and 0 idle cycles apart, drained between groups",
                                echo=True, drain=True)


def case_starved_grids():
    # Repeat the 0-idle pair of starved_grid6 on grids 5, 7, 8, 12 and 16 apart
    # Each grid of host pilots ends at 3,968, so the top gap up to 4,094 spans 126 and closes
    # with the window's last beat, while the next symbol's gaps of two or more steps keep a
    # lane's fill path busy in most cycles. Each grid gets a fresh map and COEF_INIT, two
    # symbols 120 idle cycles apart, then three measured symbols without idle cycles.
    case = CaseWriter("starved_grids")
    channel = Channel(seed=953, mer_db=30.0, echo=True)
    case.comment("upstream, 64-QAM, host-loaded pilots on grids ending at 3968 and at 4094, 30 dB, echo")
    case.write(REG_CONTROL, UPSTREAM | smooth(2))
    first = True
    for spacing in STARVED_GRIDS:
        entries = new_map(4096, 6)
        mark(entries, list(range(3968 % spacing, 3969, spacing)) + [4094], HOST_PILOT)
        case.comment(f"grid of {spacing}: pilots from {3968 % spacing} to 3968 and at 4094")
        case.load_map(entries)
        case.coef_init(0x00004000)
        if first:
            warm_up(case, channel, entries, idle=120)
            first = False
        case.stream(symbols(channel, entries, 2, 120))
        case.wait(DRAIN_CYCLES)
        case.comment(f"grid of {spacing}: three measured symbols without idle cycles")
        case.command(MEASURE_START)
        case.stream(symbols(channel, entries, 3, 0))
        case.wait(DRAIN_CYCLES)
        case.records()
        case.command(MEASURE_STOP)
    case.table("coefs")
    return case


def case_cut_between():
    # Read a symbol's gaps again after a symbol cut short between whole ones
    # Host pilots 30 apart on each parity give gaps of 14 steps, and the even top gap of
    # 128 closes with the window's last beat. With one lane the whole symbol after the cut
    # serves the parity of the whole symbol before it, and the pilot updates of its dense
    # grid leave the store little time for that top gap before the stream reaches it.
    def build_beats(channel, entries):
        beats = symbols(channel, entries, 2, 0)
        beats += symbol_beats(*channel.symbol(entries), 0)[:1]
        beats += symbol_beats(*channel.symbol(entries), 4)
        beats += symbols(channel, entries, 1, 0)
        return beats

    return grid30_case("cut_between", 933,
                       "measured symbols without idle cycles, the third cut after one beat, 4 idle cycles after it",
                       build_beats)


def sweep_then_cut(case, transmitted, cut, tail, text, trailing, relock):
    # Sweep from c = 0, cut c = 21 and follow it by the tail and trailing whole symbols
    if relock:
        case.comment("relock on a new preamble, which starts the first sweep again")
        case.command(MEASURE_STOP)
        case.command(PLC_RELOCK)
        beats = []
        for j in range(8):
            beats += symbol_beats(*transmitted(j - 8, j), 95)
        case.stream(beats)
        case.wait(DRAIN_CYCLES)

    case.comment("first sweep from c = 0, symbols 95 idle cycles apart")
    case.command(MEASURE_START)
    beats = []
    for c in range(21):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()

    case.comment(f"c = 21 cut after {cut} beats, {text}")
    beats = symbol_beats(*transmitted(21), 95)[:cut]
    c = 22
    for kind in tail:
        whole = symbol_beats(*transmitted(c), 0)
        beats += whole if kind == "whole" else whole[:1]
        c += 1
    for c in range(c, c + trailing):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")


def case_cut_gap():
    # Read the gap that a cut symbol closed with its last beat, in the symbol right after it
    # Symbol c = 21 has its scattered pilots on 28, 156 and up and is cut after 79 beats, so
    # its gap from 28 to 156 closes with its last beat. With two lanes the next symbol follows
    # at once and has its pilot on 29, the gap's lowest odd entry. With one lane a symbol cut
    # after one beat comes between, and the pilot of c = 23 lies on 30, the gap's lowest even
    # entry. A store that wrote the gap from the top down would land those entries after the
    # pilot's read and then overwrite its update.
    case = CaseWriter("cut_gap")
    sp_offset = 7
    plc_start = 4088
    entries = new_map(4096, 8)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    channel = Channel(seed=1414, echo=True, mer_db=40.0)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    case.comment("PLC at 4088, scattered pilots from SP_OFFSET 7, 0.5 us echo at -25 dBc, no continuous pilot")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)
    acquire_lock(case, transmitted, 95)

    for tail, text in ((("whole",), "the next symbol follows at once"),
                       (("beat", "whole"), "a symbol cut after one beat follows at once, then a whole one")):
        sweep_then_cut(case, transmitted, 79, tail, f"closing its gap from 28 to 156, {text}", 2,
                       relock=tail != ("whole",))
    return case


def case_cut_low():
    # Update a pilot that a cut symbol's gap or fill low in the window has not written yet
    # Symbol c = 21 has its scattered pilots on 2, 130 and up and is cut after 66 beats, so
    # its gap from 2 to 130 closes with its last beat. With two lanes the next symbol follows
    # at once and updates its pilot on 3 at edge 15 after that beat, before the gap's first
    # write lands at edge 17. With one lane a symbol cut after one beat comes between, and
    # the pilot of c = 23 on 4 is updated at edge 16. The same holds for the fill below a
    # first anchor on 127 and for the fill beside a vacant position on 130. Each update must
    # stand.
    case = CaseWriter("cut_low")
    plc_start = 1000
    channel = Channel(seed=1717, echo=True, mer_db=38.0)

    def band_map(bands):
        entries = new_map(4096, 6)
        for low, high in bands:
            mark(entries, range(low, high), EXCLUDED)
        mark(entries, spread(400, 4090, 83, avoid=[(low - 4, high + 4) for low, high in bands]), CONTINUOUS)
        return entries

    def sweep_and_cut(entries, sp_offset, cut, tail, text, relock=True):
        sweep_then_cut(case, outside_class_3(channel, entries, sp_offset, plc_start), cut, tail, text, 3, relock)

    bands = [(plc_start, plc_start + 8), (3000, 3040)]
    entries = band_map(bands)
    case.comment("data on 0 to 399, continuous pilots on 1.2% above, PLC at 1000, exclusion band at 3000 to 3039")
    case.comment("0.5 us echo at -25 dBc, 38 dB")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, 109)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)
    acquire_lock(case, outside_class_3(channel, entries, 109, plc_start), 95)

    sweep_and_cut(entries, 109, 66, ("whole",), "closing its gap from 2 to 130, the next symbol follows at once",
                  relock=False)
    sweep_and_cut(entries, 109, 66, ("beat", "whole"),
                  "closing its gap from 2 to 130, a symbol cut after one beat follows at once, then a whole one")

    case.comment("SP_OFFSET 106, so that c = 21 has its first anchor on 127")
    case.write(REG_SP_OFFSET, 106)
    sweep_and_cut(entries, 106, 64, ("beat", "whole"),
                  "closing its fill below 127, a symbol cut after one beat follows at once, then a whole one")

    case.comment("SP_OFFSET 109 and class 3 on 130, a vacant position of c = 21")
    entries = band_map(bands + [(130, 131)])
    case.write(REG_SP_OFFSET, 109)
    case.load_map(entries)
    sweep_and_cut(entries, 109, 66, ("beat", "whole"),
                  "closing its fill from 2 to 130, a symbol cut after one beat follows at once, then a whole one")
    return case


def case_window8k():
    case = CaseWriter("window8k")
    sp_offset = 77
    plc_start = 2600
    entries = new_map(8192, 10)
    mark(entries, range(4096, 8192), DATA, 8)
    mark(entries, range(1500, 1600), EXCLUDED)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, range(5000, 5200), EXCLUDED)
    mark(entries, spread(30, 8180, 97, avoid=[(1500, 1600), (1990, 2010), (plc_start - 8, plc_start + 16),
                                                  (5000, 5200), (5990, 6010)]), CONTINUOUS)
    channel = Channel(seed=505, size=8192, spacing=25e3, echo=True, mer_db=40.0)
    channel.set_echo(4096, delay=1.3e-6, level_db=-22.0, phase=2.0)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    def send(first, last):
        beats = []
        for c in range(first, last):
            beats += symbol_beats(*transmitted(c), IDLE_8K)
        case.stream(beats)
        case.wait(DRAIN_CYCLES)

    case.comment("8K channel, 0.5 us echo in window 0 and 1.3 us at -22 dBc in window 1")
    case.write(REG_CONTROL, FFT_8K | PLC_ENABLE | smooth(2))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)

    acquire_lock(case, transmitted, IDLE_8K)
    case.read(REG_STATUS, 0x1)

    # Pass the lead-in, because only then does a sweep that carried on differ from a new one
    case.comment("window 0, first 17 symbols of the sweep")
    case.write(REG_POINT_FIRST, 2000)
    case.write(REG_POINT_COUNT, 4)
    case.command(MEASURE_START)
    send(0, 3)
    case.read(REG_STATUS, 0x0000FF0D)
    send(3, 17)
    case.records()
    case.table("sums")
    case.read(REG_STATUS, 0x0000FF0D)

    case.comment("window 1 without COEF_INIT, so the window change alone restarts the sweep")
    case.write(REG_CONTROL, FFT_8K | WINDOW_1 | PLC_ENABLE | smooth(2))
    case.write(REG_POINT_FIRST, 6000)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    send(17, 18)
    case.read(REG_STATUS, 0x0000FF0D)
    send(18, 21)
    case.records()
    case.table("sums")
    case.table("coefs")
    case.read(REG_STATUS, 0x0000FF0D)
    return case


def case_early():
    case = CaseWriter("early")
    entries = new_map(4096, 10)
    mark(entries, spread(24, 4090, 64, avoid=[(696, 704)]), CONTINUOUS)
    channel = Channel(seed=606, mer_db=40.0, phase_step=0.02)

    case.comment("fast phase drift, idle gaps of 92, 64, 63, 10 and 92 cycles")
    case.write(REG_CONTROL, smooth(2))
    case.load_map(entries)
    case.write(REG_POINT_FIRST, 698)
    case.write(REG_POINT_COUNT, 2)

    # Zero coefficients make the first symbol independent of the reset rotation
    case.comment("first symbol after reset, zero coefficients")
    case.coef_init(0x00000000)
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 1, IDLE_4K))
    case.wait(DRAIN_CYCLES)

    case.comment("second symbol, which keeps the reset phase after the empty pilot sum of the first")
    case.coef_init(0x00004000)
    case.stream(symbols(channel, entries, 1, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.coef_init()

    case.comment("early starts")
    beats = []
    for idle in (IDLE_4K, 64, 63, 10, IDLE_4K):
        beats += symbols(channel, entries, 1, idle)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("sums")
    case.read(REG_PHASE)
    case.read(REG_SYMBOL_COUNT)
    return case


def case_band():
    case = CaseWriter("band")
    entries = new_map(4096, 8)
    mark(entries, range(1000, 1200), EXCLUDED)
    pilots = spread(24, 4090, 64, avoid=[(1000, 1200), (2496, 2512)])
    mark(entries, pilots, CONTINUOUS)
    channel = Channel(seed=707, mer_db=40.0)

    case.comment("exclusion band 1000 to 1199 narrowed to 1100 to 1199 during the measurement")
    case.write(REG_CONTROL, smooth(2))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("old values in the sums of the band and the pilots")
    for r in list(range(1000, 1200)) + pilots[:8]:
        case.write(SUM_BASE + 4 * r, 0x5A5A0000 | r)
    case.write(REG_POINT_FIRST, 2500)
    case.write(REG_POINT_COUNT, 8)
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 2, IDLE_4K))
    case.wait(DRAIN_CYCLES)

    case.comment("narrow the band between symbols")
    mark(entries, range(1000, 1100), DATA, 8)
    for k in range(1000, 1100, 4):
        case.write(MAP_BASE + k, int.from_bytes(entries[k:k + 4], "little"))
    case.stream(symbols(channel, entries, 2, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("sums")
    return case


def case_band_pilots():
    case = CaseWriter("band_pilots")
    sp_offset = 60
    plc_start = 2106
    entries = new_map(4096, 10)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, range(0, 72), EXCLUDED)
    mark(entries, range(3000, 3040), EXCLUDED)
    mark(entries, range(3960, 4096), EXCLUDED)
    mark(entries, [2990], HOST_PILOT)

    # Keep continuous pilots off the scattered positions of this run
    bands = [(0, 80), (plc_start - 8, plc_start + 16), (2980, 3050), (3940, 4096)]
    residues = [(k - sp_offset) % 128 for k in range(4096)]
    mark(entries, [k for k in spread(24, 4040, 64, avoid=bands) if residues[k] > 8], CONTINUOUS)
    channel = Channel(seed=909, echo=True, mer_db=38.0)

    # Send scattered pilots outside class 3 only, as a DOCSIS signal does
    transmitted = outside_class_3(channel, entries, sp_offset, plc_start)

    case.comment("scattered pattern across the PLC band at 2106, an exclusion band at 3000 to 3039")
    case.comment("and unused subcarriers below 72 and from 3960, none of which carries a scattered pilot")
    case.comment("host-loaded pilot at 2990, 0.5 us echo at -25 dBc, 38 dB")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)

    acquire_lock(case, transmitted, 95)

    case.comment("six symbols of the lead-in with the pattern inside every band")
    case.write(REG_POINT_FIRST, 3040)
    case.write(REG_POINT_COUNT, 4)
    case.command(MEASURE_START)
    beats = []
    for c in range(6):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")
    case.table("sums")
    return case


def case_guard_bands():
    case = CaseWriter("guard_bands")
    sp_offset = 0
    plc_start = 2106
    bands = [(0, 148), (1500, 1700), (plc_start, plc_start + 8), (3000, 3040), (3948, 4096)]
    entries = new_map(4096, 10)
    for low, high in bands:
        mark(entries, range(low, high), EXCLUDED)
    mark(entries, spread(152, 3940, 64, avoid=[(low - 4, high + 4) for low, high in bands]), CONTINUOUS)
    mark(entries, [200, 1460, 1750], HOST_PILOT)
    channel = Channel(seed=515, echo=True, mer_db=38.0, phase_step=0.003)
    transmitted = outside_class_3(channel, entries, sp_offset, plc_start)

    case.comment("guard bands below 148 and from 3948, exclusion bands at 1500 to 1699 and 3000 to 3039")
    case.comment("PLC at 2106, host-loaded pilots at 200, 1460 and 1750 beside the bands")
    case.comment("0.5 us echo at -25 dBc, 38 dB, coefficients from 0.7 / H")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(round(0.7 / channel.gain * 4096))

    acquire_lock(case, transmitted, 95)

    case.comment("the whole first sweep")
    case.command(MEASURE_START)
    beats = []
    for c in range(SWEEP_SYMBOLS):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("coefs")

    # Report the data coefficients furthest from 1 / |H|
    data = [k for k in range(4096) if entries[k] >> 4 == DATA]
    for lanes, model in case.models.items():
        errors = sorted(((abs(abs(complex(*model.coefficients[k])) / 4096 * abs(channel.response[k]) - 1), k)
                         for k in data), reverse=True)
        worst = ", ".join(f"{k} {100 * error:.1f}%" for error, k in errors[:4])
        print(f"  {case.name}, {lanes} lanes: data coefficients furthest from 1 / |H|: {worst}", flush=True)
    return case


def parity_phase_stream(case, seed, sp_offset, plc_start, pilot_start, pilot_step, mer_db, phase_walk=0.0,
                        measured=(4, 8)):
    """Lock on a 64-QAM channel with an echo and no carrier offset, and run the first sweep.

    The measurement runs from the sweep's last measured[0] symbols to measured[1] after it, and
    the common phase takes a Gaussian step of phase_walk rad rms in every symbol.
    """
    bands = [(0, 40), (1500, 1700), (plc_start, plc_start + 8), (3000, 3040), (4056, 4096)]
    entries = new_map(4096, 6)
    for low, high in bands:
        mark(entries, range(low, high), EXCLUDED)
    mark(entries, spread(pilot_start, 4050, pilot_step, avoid=[(low - 4, high + 4) for low, high in bands]),
         CONTINUOUS)
    channel = Channel(seed=seed, gain=0.3, phase=0.4, echo=True, mer_db=mer_db, phase_step=0.0,
                      phase_jitter=phase_walk)
    transmitted = outside_class_3(channel, entries, sp_offset, plc_start)
    flat = 0.7 / channel.gain * complex(math.cos(channel.phase), -math.sin(channel.phase))

    case.comment("64-QAM, continuous pilots on 1.2% of both parities, guard bands of 40 at each end")
    case.comment(f"exclusion bands at 1500 to 1699 and 3000 to 3039, PLC at {plc_start}")
    case.comment(f"0.5 us echo at -25 dBc, {mer_db:.0f} dB, no carrier offset, coefficients from 0.7 / H0")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init((round(flat.real * 4096) & 0xFFFF) | (round(flat.imag * 4096) & 0xFFFF) << 16)

    case.comment("ten symbols ahead of the first PLC frame")
    beats = []
    for c in range(-18, -8):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)

    before, after = measured
    case.comment(f"the preamble and the first sweep, measured from its last {before} symbols to {after} after it")
    beats = []
    for j in range(8):
        beats += symbol_beats(*transmitted(j - 8, j), 95)
    for c in range(SWEEP_SYMBOLS - before):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.command(MEASURE_START)

    # Stream in parts of 64 symbols, so that the result stream drains between them
    for start in range(SWEEP_SYMBOLS - before, SWEEP_SYMBOLS + after, 64):
        beats = []
        for c in range(start, min(start + 64, SWEEP_SYMBOLS + after)):
            beats += symbol_beats(*transmitted(c), 95)
        case.stream(beats)
        case.wait(DRAIN_CYCLES)


def case_parity_phase():
    case = CaseWriter("parity_phase")
    mer_db = 45.0
    parity_phase_stream(case, 2002, 90, 3306, 50, 81, mer_db)

    # Hold one lane's MER after the sweep to two lanes' and to the channel's
    readings = {}
    for lanes, model in case.models.items():
        readings[lanes] = mer_readings(model.records)
        phases = [data >> 16 & 0xFFFF for _, data in model.records if data >> 60 == 2]
        print(f"  {case.name}, {lanes} lanes: MER {' '.join(f'{mer:.2f}' for mer in readings[lanes])} dB, "
              f"phases applied {' '.join(str(phase - (phase >> 15 << 16)) for phase in phases)}", flush=True)
    after = {lanes: sum(values[4:]) / len(values[4:]) for lanes, values in readings.items()}
    if after[1] < after[2] - PARITY_MER_TOLERANCE_DB or after[1] < mer_db - CHANNEL_MER_TOLERANCE_DB:
        raise RuntimeError(f"{case.name}: one lane reads {after[1]:.2f} dB after the sweep, two lanes "
                           f"{after[2]:.2f} dB and the channel {mer_db:.1f} dB")
    print(f"  {case.name}: after the sweep one lane reads {after[1]:.2f} dB, two lanes {after[2]:.2f} dB", flush=True)
    case.records()
    case.read(REG_PHASE)
    return case


def case_phase_step():
    case = CaseWriter("phase_step")
    steps = {10: 3663, 20: 5965}
    entries = new_map(4096, 6)
    mark(entries, sorted(random.Random(52).sample(range(4096), 82)), CONTINUOUS)
    channel = Channel(seed=52, gain=0.3, phase=0.0, mer_db=35.0, phase_step=0.0, phase_jitter=0.0)

    case.comment("64-QAM, continuous pilots on 2% of the subcarriers, no PLC, coefficients from 1 / H")
    case.write(REG_CONTROL, smooth(3))
    case.load_map(entries)
    case.coef_init(round(4096 / channel.gain) & 0xFFFF)
    warm_up(case, channel, entries, idle=120)

    case.comment("30 symbols, the common phase stepped to 3663 at symbol 10 and to 5965 at symbol 20")
    case.command(MEASURE_START)
    beats = []
    phase = 0
    for m in range(30):
        phase = steps.get(m, phase)
        channel.phase = phase * math.pi / 32768
        beats += symbol_beats(*channel.symbol(entries), 120)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)

    # Hold the two symbols after each step to the whole step at both lane counts
    for lanes, model in case.models.items():
        applied = [wrap_angle(data >> 16) for _, data in model.records if data >> 60 == 2]
        print(f"  {case.name}, {lanes} lanes: phases applied {' '.join(str(value) for value in applied)}", flush=True)
        for m, value in steps.items():
            for after in (m + 1, m + 2):
                if abs(applied[after] - value) > STEP_TOLERANCE:
                    raise RuntimeError(f"{case.name}: {lanes} lanes apply {applied[after]} to symbol {after}, "
                                       f"the common phase is {value}")
    case.records()
    case.read(REG_PHASE)
    return case


def case_cut_first():
    case = CaseWriter("cut_first")
    cut = 300
    entries = new_map(4096, 8)
    mark(entries, spread(2 * cut + 100, 4090, 64), CONTINUOUS)
    channel = Channel(seed=808, mer_db=38.0)

    case.comment("continuous pilots only beyond the cut, so the cut symbol reaches no pilot")
    case.write(REG_CONTROL, smooth(2))
    case.load_map(entries)
    case.coef_init(0x00004000)
    warm_up(case, channel, entries)

    case.comment("older measurement of two whole symbols")
    case.command(MEASURE_START)
    case.stream(symbols(channel, entries, 2, 100))
    case.wait(DRAIN_CYCLES)

    case.comment(f"new measurement whose first symbol is cut after {cut} beats, then two whole symbols")
    case.command(MEASURE_START)
    beats = symbol_beats(*channel.symbol(entries), 100)[:cut]
    beats += symbols(channel, entries, 1, 0)
    beats += symbols(channel, entries, 1, 100)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    case.records()
    case.table("sums")
    case.read(REG_SYMBOL_COUNT)
    return case


def case_cut_beats():
    case = CaseWriter("cut_beats")
    pilot_map = new_map(4096, 8)
    mark(pilot_map, range(64), HOST_PILOT)
    data_map = new_map(4096, 8)
    channel = Channel(seed=1212, mer_db=38.0)

    # Cover every distance b + g from 1 to 14 between the beats of one entry in
    # consecutive cut symbols, which one lane meets at twice the distance
    pilot_grid = [(1, 0), (2, 0), (1, 1), (3, 0), (1, 2), (4, 0), (2, 2), (1, 4), (3, 2),
                  (6, 0), (2, 4), (4, 3), (1, 6), (8, 0), (2, 6), (6, 3), (1, 8), (4, 6),
                  (2, 8), (8, 3), (3, 8), (12, 0), (4, 8), (12, 1), (1, 12), (6, 8), (2, 12)]
    data_grid = [(1, 0), (1, 1), (2, 1), (3, 1), (1, 3), (12, 1)]

    case.comment("host-loaded pilots on 0 to 63, 256-QAM above, downstream without lock")
    case.write(REG_CONTROL, smooth(2))
    case.load_map(pilot_map)
    case.coef_init(0x00004000)
    warm_up(case, channel, pilot_map)

    case.comment("two whole symbols give every sum a value")
    case.command(MEASURE_START)
    case.stream(symbols(channel, pilot_map, 2, IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.records()

    for entries, grid, name in ((pilot_map, pilot_grid, "pilots"), (data_map, data_grid, "data")):
        if entries is data_map:
            case.comment("data on 0 to 63")
            case.load_map(data_map)
        for cut, idle in grid:
            case.comment(f"{name}: four symbols cut after {cut} beats, {idle} idle cycles before each next one")
            case.coef_init(0x00003000)
            case.command(MEASURE_START)
            beats = []
            for n in range(4):
                beats += symbol_beats(*channel.symbol(entries), IDLE_4K if n == 0 else idle)[:cut]
            beats += symbols(channel, entries, 1, idle)
            case.stream(beats)
            case.wait(DRAIN_CYCLES)
            case.records()
            for r in range(2 * cut + 2):
                case.read(SUM_BASE + 4 * r)
                case.read(COEF_BASE + 4 * r)
    return case


def case_empty_sum():
    case = CaseWriter("empty_sum")
    sp_offset = 22
    plc_start = 2106
    entries = new_map(4096, 8)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    mark(entries, range(3000, 3040), EXCLUDED)

    # Lay every even continuous pilot at 24 mod 128 and every odd one at 89
    positions = [k + n % 2 for n, k in enumerate(range(24, 4080, 64))]
    mark(entries, [k for k in positions if entries[k] >> 4 != EXCLUDED], CONTINUOUS)
    channel = Channel(seed=909, echo=True, mer_db=38.0, phase=1.3)

    transmitted = outside_class_3(channel, entries, sp_offset, plc_start)

    case.comment("continuous pilots at 24 and 89 mod 128, carrier phase 1.3 rad, 0.5 us echo at -25 dBc, 38 dB")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(3))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)

    acquire_lock(case, transmitted, 95)

    # Scattered phase 24 at c = 2 covers every even continuous pilot, so one lane sums nothing
    case.comment("first sweep from c = 0, where c = 2 leaves one lane an empty pilot sum")
    case.command(MEASURE_START)
    beats = []
    for c in range(12):
        beats += symbol_beats(*transmitted(c), 95)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    for lanes, model in case.models.items():
        readings = " ".join(f"{value:.1f}" for value in mer_readings(model.records))
        print(f"  empty_sum, {lanes} lanes: MER {readings} dB", flush=True)

    # Check that one lane kept the phase in force for c = 3 only
    stale = [data >> 53 & 1 for _, data in case.models[1].records if data >> 60 == 1]
    if stale != [0, 0, 0, 1] + [0] * 8:
        raise RuntimeError(f"empty_sum: one-lane stale flags {stale}, expected only c = 3")
    case.records()
    case.read(REG_PHASE)
    case.table("coefs")
    case.table("sums")
    return case


def case_late_lock(name="late_lock", idle=12):
    case = CaseWriter(name)
    sp_offset = 21
    plc_start = 4080
    entries = new_map(4096, 10)
    mark(entries, range(plc_start, plc_start + 8), EXCLUDED)
    residues = [(k - sp_offset) % 128 for k in range(4096)]
    mark(entries, [k for k in spread(20, 4070, 71) if residues[k] > 8], CONTINUOUS)
    channel = Channel(seed=909, echo=True, mer_db=40.0)

    def transmitted(c, preamble_symbol=None):
        return channel.symbol(entries, scattered_phase=(sp_offset + c) % 128,
                              plc_start=plc_start, preamble_symbol=preamble_symbol)

    case.comment("PLC at 4080, four beats before the last, scattered pilots from SP_OFFSET 21")
    case.write(REG_CONTROL, PLC_ENABLE | smooth(2))
    case.write(REG_SP_OFFSET, sp_offset)
    case.write(REG_PLC_START, plc_start)
    case.load_map(entries)
    case.coef_init(0x00004000)

    case.comment("preamble symbol 0 is the first symbol after reset")
    case.stream(symbol_beats(*transmitted(-8, 0), IDLE_4K))
    case.wait(DRAIN_CYCLES)
    case.coef_init()

    case.comment(f"preamble symbols 1 to 7, then symbol c = 0 after {idle} idle cycles, before the lock decision")
    case.command(MEASURE_START)
    beats = []
    for j in range(1, 8):
        beats += symbol_beats(*transmitted(j - 8, j), IDLE_4K)
    beats += symbol_beats(*transmitted(0), idle)
    for c in range(1, 3):
        beats += symbol_beats(*transmitted(c), IDLE_4K)
    case.stream(beats)
    case.wait(DRAIN_CYCLES)
    for model in case.models.values():
        if not model.locked:
            raise RuntimeError(f"{name}: no lock, score {model.plc_score}")
    case.records()
    case.read(REG_STATUS, 0x007FFF0D)
    case.table("coefs")
    case.table("sums")
    return case


def case_registers():
    case = CaseWriter("registers")
    writable = {REG_CONTROL: 0, REG_COEF_INIT_VALUE: 0x1000, REG_PLC_START: 0,
                REG_PLC_THRESHOLD: 52, REG_SP_OFFSET: 0, REG_POINT_FIRST: 0, REG_POINT_COUNT: 0}

    case.comment("reset values")
    for address in range(REG_ID, REG_PHASE + 4, 4):
        case.read(address, 0x007F0007 if address == REG_STATUS else 0xFFFFFFFF)

    case.comment("writable fields")
    for address, reset in writable.items():
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        case.write(address, reset)

    case.comment("byte strobes")
    case.write(REG_COEF_INIT_VALUE, 0x12345678)
    case.write(REG_COEF_INIT_VALUE, 0xAABBCCDD, 0x5)
    case.read(REG_COEF_INIT_VALUE)
    case.write(REG_POINT_FIRST, 0x0000FFFF, 0x2)
    case.read(REG_POINT_FIRST)
    case.write(REG_POINT_FIRST, 0)

    case.comment("read-only registers ignore writes")
    for address in (REG_ID, REG_STATUS, REG_SYMBOL_COUNT, REG_DROP_COUNT, REG_PHASE):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0x007F0007 if address == REG_STATUS else 0xFFFFFFFF)

    case.comment("unmapped addresses")
    for address in (0x0034, 0x0100, 0x1FFC, 0xC000, 0xFFFC):
        case.error(address, False)
        case.error(address, True)

    case.comment("table words and strobes")
    for base, index in ((MAP_BASE, 0x123), (COEF_BASE, 0x321), (SUM_BASE, 0x7FF)):
        address = base + 4 * index
        case.write(address, 0x89ABCDEF)
        case.write(address, 0x01234567, 0x9)
        case.read(address)
        case.write(address + 4, 0xFEDCBA98)
        case.read(address + 4)
        case.write(address + 4, 0x01234567, 0x9)
        case.read(address + 4)

    case.comment("COEF_INIT fills the table, host reads wait for it")
    case.write(REG_COEF_INIT_VALUE, 0xFFF02000)
    case.command(COEF_INIT)
    case.read(COEF_BASE + 4 * 0x321)
    case.wait(INIT_CYCLES)
    case.read(REG_STATUS, 0x2)
    case.table("coefs")
    case.read(SUM_BASE + 4 * 0x7FF)
    return case


CASES = {
    "workload": case_workload,
    "profiles": case_profiles,
    "plc": case_plc,
    "upstream": case_upstream,
    "window8k": case_window8k,
    "early": case_early,
    "band": case_band,
    "band_pilots": case_band_pilots,
    "cut_first": case_cut_first,
    "cut_beats": case_cut_beats,
    "late_lock": case_late_lock,
    "registers": case_registers,
    "upstream_pilots": case_upstream_pilots,
    "probe_after_downstream": case_probe_after_downstream,
    "upstream_gaps": case_upstream_gaps,
    "short_gaps": case_short_gaps,
    "held_gap": case_held_gap,
    "held_cut": case_held_cut,
    "equal_gaps": case_equal_gaps,
    "dense_pilots": case_dense_pilots,
    "starved_gap": case_starved_gap,
    "starved_spacing": case_starved_spacing,
    "starved_grid": case_starved_grid,
    "starved_grid6": case_starved_grid6,
    "starved_grids": case_starved_grids,
    "cut_between": case_cut_between,
    "guard_bands": case_guard_bands,
    "cut_gap": case_cut_gap,
    "cut_low": case_cut_low,
    "empty_sum": case_empty_sum,
    "parity_phase": case_parity_phase,
    "phase_step": case_phase_step,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    total = 0
    print(f"writing {len(arguments.cases)} cases to {os.path.normpath(arguments.output)}", flush=True)
    for name in arguments.cases:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        total += CASES[name]().save(arguments.output)
    print(f"done: {total} beats", flush=True)


if __name__ == "__main__":
    main()
