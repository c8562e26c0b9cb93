# MER analyzer model self-checks

import math

import pytest

from channel import Channel, constellation, symbol_beats
from mer_model import (COEF_BASE, PILOT_SIGNS, PROFILES, REG_COEF_INIT_VALUE, REG_COMMAND, REG_CONTROL,
                       REG_DROP_COUNT, REG_ID, REG_PHASE, REG_PLC_START, REG_SP_OFFSET, REG_STATUS,
                       REG_SYMBOL_COUNT, SUM_BASE, SWEEP_SYMBOLS, MerModel, ModelError, clamp, cordic_angle, cordic_cos_sin, derotate, equalize,
                       interpolate, lfsr_outputs, newton_update, own_pilot_symbol, slice_point,
                       unpack_coefficient, wrap)

CROSS_PROFILES = [5, 7, 9, 11, 13]


def angle_error(measured, expected):
    return abs(wrap(measured - expected, 16))


def valid_points(profile):
    levels, _, corner, step, _ = PROFILES[profile]
    bound = levels // 2 - corner
    points = set()
    for i in range(-(levels // 2), levels // 2):
        for q in range(-(levels // 2), levels // 2):
            magnitude_i = i if i >= 0 else -i - 1
            magnitude_q = q if q >= 0 else -q - 1
            if magnitude_i >= bound and magnitude_q >= bound:
                continue
            points.add((((2 * i + 1) * step + 128) >> 8, ((2 * q + 1) * step + 128) >> 8))
    return points


def slice_without_corners(z_i, z_q, profile):
    levels, _, _, step, gain = PROFILES[profile]
    index_i = clamp((z_i * gain) >> 24, -(levels // 2), levels // 2 - 1)
    index_q = clamp((z_q * gain) >> 24, -(levels // 2), levels // 2 - 1)
    return ((2 * index_i + 1) * step + 128) >> 8, ((2 * index_q + 1) * step + 128) >> 8


def corner_violations(slicer):
    """Count decisions that land in a removed corner, sweeping the outer ring of every cross."""
    violations = 0
    for profile in CROSS_PROFILES:
        levels, _, _, step, _ = PROFILES[profile]
        allowed = valid_points(profile)
        half_step = step >> 9
        edge = (levels + 1) * (step >> 8)
        for a in range(-edge, edge + 1, half_step):
            for b in (edge - 3 * half_step, edge - half_step, -edge + half_step):
                for z_i, z_q in ((a, b), (b, a)):
                    if slicer(z_i, z_q, profile) not in allowed:
                        violations += 1
    return violations


# CORDIC

@pytest.mark.parametrize("t_i, t_q, expected", [
    (1 << 20, 0, 0),
    (0, 1 << 20, 16384),
    (-(1 << 20), 0, -32768),
    (-(1 << 20), -(1 << 20), -24576),
    (3_000_000, 1_000_000, round(math.atan2(1, 3) * 32768 / math.pi)),
    (0, 0, 0),
])
def test_cordic_angle(t_i, t_q, expected):
    assert angle_error(cordic_angle(t_i, t_q), expected) <= 2


# Truncated shifts and the 9949 start leave up to 5 LSB of error at 90 degrees
@pytest.mark.parametrize("phase", [0, 16384, -16384, -32768, 5000, -20000])
def test_cordic_cos_sin(phase):
    cosine, sine = cordic_cos_sin(phase)
    radians = phase * math.pi / 32768
    assert abs(cosine - 16384 * math.cos(radians)) <= 6
    assert abs(sine - 16384 * math.sin(radians)) <= 6


# Slicer

def test_profile_table_matches_geometry():
    for profile, (_, _, _, step, gain) in PROFILES.items():
        points = constellation(profile)
        unit = points.real.max() / ((PROFILES[profile][0] - 1))
        assert round(unit * 2 ** 21) == step
        assert round(2 ** 31 / step) == gain


@pytest.mark.parametrize("profile", CROSS_PROFILES)
def test_cross_corner_decisions(profile):
    levels, _, corner, step, _ = PROFILES[profile]
    bound = levels // 2 - corner
    outer = (levels - 1) * step >> 8

    def level(index):
        return ((2 * index + 1) * step + 128) >> 8

    # Step the smaller axis back to the last allowed level
    assert slice_point(outer, outer * 9 // 10, profile) == (level(levels // 2 - 1), level(bound - 1))
    assert slice_point(-outer * 9 // 10, -outer, profile) == (level(-bound), level(-(levels // 2)))
    assert slice_point(-outer, outer * 9 // 10, profile) == (level(-(levels // 2)), level(bound - 1))


def test_slicer_never_picks_a_removed_corner():
    assert corner_violations(slice_point) == 0


def test_broken_slicer_fails_corner_check():
    assert corner_violations(slice_without_corners) > 0


def test_bpsk_ignores_q():
    assert slice_point(3000, -7000, 1) == (8192, 0)
    assert slice_point(-1, 7000, 1) == (-8192, 0)


# Pilot signs

def test_lfsr_first_outputs():
    # All-ones seed: thirteen ones, nine zero feedbacks, then the first one
    assert lfsr_outputs(23) == [1] * 13 + [0] * 9 + [1]


def test_lfsr_period():
    bits = lfsr_outputs(8192 + 13)
    assert bits[8191:8191 + 13] == bits[:13]


# Interpolation

@pytest.mark.parametrize("distance", [2, 3, 5, 7, 40, 77, 127, 128])
def test_interpolation_endpoints(distance):
    for start in (-20000, -5, 0, 4096, 16000):
        for delta in range(-511, 512, 73):
            assert interpolate(start, start + delta, distance, 0) == start
            assert interpolate(start, start + delta, distance, distance) == start + delta


def test_interpolation_midpoint():
    assert interpolate(1000, 2000, 128, 64) == 1500
    assert interpolate(-3000, 3000, 3, 1) == -1000


# Whole-model checks

def small_map():
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([8]) * 4096
    for k in range(30, 4090, 61):
        entries[k] = 0x10 | 8
    for k in range(1000, 1200):
        entries[k] = 0x30
    return entries


def load(model, entries):
    for n in range(0, 8192, 4):
        model.apb_write(0x2000 + n, int.from_bytes(entries[n:n + 4], "little"))


def band_scenario(model):
    """Measure with a band narrowed in between and return (sum of sums, sum of totals)."""
    entries = small_map()
    channel = Channel(seed=9, mer_db=35.0)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x20)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    model.stream(symbol_beats(*channel.symbol(entries), 92))
    model.wait(256)
    for r in range(4096):
        model.apb_write(SUM_BASE + 4 * r, 0x00A00000 + r)
    model.apb_write(REG_COMMAND, 1)
    model.stream(symbol_beats(*channel.symbol(entries), 92))
    for k in range(1000, 1100):
        entries[k] = 8
    load(model, entries)
    model.stream(symbol_beats(*channel.symbol(entries), 92))
    model.wait(256)
    totals = sum(data & (1 << 40) - 1 for _, data in model.take_records() if data >> 60 == 1)
    return sum(model.table("sums")), totals


@pytest.mark.parametrize("lanes", [2, 1])
def test_sums_equal_summary_totals(lanes):
    sums, totals = band_scenario(MerModel(lanes))
    assert sums == totals


def test_sparse_sum_writes_fail_conservation():
    sums, totals = band_scenario(MerModel(2, sparse_sum_writes=True))
    assert sums != totals


def test_stale_rule_at_65_cycles():
    model = MerModel(2)
    entries = small_map()
    channel = Channel(seed=5, phase_step=0.05)
    load(model, entries)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    model.apb_write(REG_COMMAND, 1)
    beats = []
    for idle in (92, 92, 64, 63):
        beats += symbol_beats(*channel.symbol(entries), idle)
    model.stream(beats)
    summaries = [data for _, data in model.take_records() if data >> 60 in (1, 2)]
    stale = [data >> 53 & 1 for data in summaries[0::2]]
    phases = [data >> 16 & 0xFFFF for data in summaries[1::2]]
    assert stale == [1, 0, 0, 1]
    assert phases[3] == phases[2] != phases[1]


@pytest.mark.parametrize("lanes", [2, 1])
def test_cut_first_symbol_leaves_the_rest_to_a_first_visit(lanes):
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([8]) * 4096
    tables = []
    for old_value in (None, 0x00A00000):
        model = MerModel(lanes)
        channel = Channel(seed=8)
        load(model, entries)
        model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
        model.apb_write(REG_COMMAND, 4)
        model.wait(1100)
        model.apb_write(REG_COMMAND, 1)
        model.stream(symbol_beats(*channel.symbol(entries), 92))
        model.stream(symbol_beats(*channel.symbol(entries), 92))
        model.wait(256)
        model.take_records()
        if old_value is not None:
            for r in range(4096):
                model.apb_write(SUM_BASE + 4 * r, old_value + r)

        # Cut the first symbol after 300 beats, then send whole symbols
        model.apb_write(REG_COMMAND, 1)
        beats = symbol_beats(*channel.symbol(entries), 100)[:300]
        beats += symbol_beats(*channel.symbol(entries), 0)
        beats += symbol_beats(*channel.symbol(entries), 100)
        model.stream(beats)
        model.wait(256)
        tables.append(model.table("sums"))
        summaries = [data for _, data in model.take_records() if data >> 60 == 1]
        assert len(summaries) == 2
        assert summaries[0] >> 53 & 1 == 1
    assert tables[0] == tables[1]


def upstream_pilots_4_and_8():
    """Load host pilots on 4 and 8 at two lanes and start an upstream measurement."""
    model = MerModel(2)
    entries = small_map()
    entries[4] = entries[8] = 0x20 | 8
    channel = Channel(seed=10)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x1)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    before = list(model.coefficients)
    return model, entries, channel, before


def upstream_cut_scenario(idle):
    """Cut an upstream symbol after its host pilots on 4 and 8, then start one more symbol.

    The next symbol is cut after one beat, so it reads only entries 0 and 1.
    """
    model, entries, channel, before = upstream_pilots_4_and_8()
    beats = symbol_beats(*channel.symbol(entries), 92)[:5]
    model.stream(beats + symbol_beats(*channel.symbol(entries), idle)[:1])
    return model, before


def test_cut_symbol_interpolates_between_its_anchors():
    model, before = upstream_cut_scenario(0)
    w_start, w_end = model.coefficients[4], model.coefficients[8]
    for q in (5, 6, 7):
        assert model.coefficients[q] == tuple(interpolate(w_start[n], w_end[n], 4, q - 4) for n in (0, 1))
    assert model.coefficients[6] != before[6]
    assert model.coefficients[9] == before[9]


def test_read_before_a_cut_symbol_interpolation_lands():
    model, _ = upstream_cut_scenario(0)
    interpolated = list(model.coefficients)
    channel = Channel(seed=10)
    model.stream(symbol_beats(*channel.symbol(small_map()), 0)[:4]
                 + symbol_beats(*channel.symbol(small_map()), 0)[:1])
    assert model.coefficients[5:8] == interpolated[5:8]


def later_pilots_scenario(pilots, idle=0):
    """Cut an upstream symbol after its host pilots on 4 and 8, and follow it idle cycles later
    with one that has host pilots also on pilots, cut after four beats."""
    model, entries, channel, before = upstream_pilots_4_and_8()
    model.stream(symbol_beats(*channel.symbol(entries), 92)[:5])
    model.stream(symbol_beats(*channel.symbol(entries), idle)[:4])
    for k in pilots:
        model.subcarrier_map[k] = 0x20 | 8
    model.stream(symbol_beats(*channel.symbol(entries), 0)[:1])
    return model, before


def test_pilot_update_before_a_cut_symbol_interpolation_lands_stands():
    model, before = later_pilots_scenario([6])
    cycle, base, value = model.pilot_updates[6][-1]
    assert base == before[6]
    assert model.coefficients[6] == value


def test_next_pilot_update_of_the_lane_too_early_is_refused():
    with pytest.raises(ModelError, match="guard"):
        later_pilots_scenario([5, 7])


def test_read_while_a_midpoint_write_may_land_is_refused():
    # Entry 6 goes out on the pilot update's path at edge 13 or joins the store
    with pytest.raises(ModelError, match="interpolation of a cut symbol"):
        later_pilots_scenario([], idle=8)


def test_read_while_a_lower_step_write_may_land_is_refused():
    # Entry 5 goes out on the pilot update's path at edge 13 or joins the store with entry 7
    with pytest.raises(ModelError, match="interpolation of a cut symbol"):
        later_pilots_scenario([], idle=11)


@pytest.mark.parametrize("distance", [1, 2, 3, 4, 9, 10, 11, 12, 13])
def test_pilot_update_of_an_entry_still_on_its_way(distance):
    """A host-loaded pilot on entry 0 in two symbols cut after one beat, distance cycles apart."""
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([8]) * 4096
    entries[0] = 0x20 | 8
    model = MerModel(2)
    channel = Channel(seed=12)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x20)
    model.apb_write(REG_COEF_INIT_VALUE, 0x3000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    first = symbol_beats(*channel.symbol(entries), 92)[:1]
    second = symbol_beats(*channel.symbol(entries), distance - 1)[:1]
    model.stream(first + second + symbol_beats(*channel.symbol(entries), 200)[:1])

    def pilot_z(beat, weight):
        x_i, x_q = wrap(beat[2], 12), wrap(beat[2] >> 12, 12)
        return derotate(*equalize(x_i, x_q, *weight), 16384, 0)

    # Entry 0 is on the even lane, whose update lands 12 cycles after its beat
    start = unpack_coefficient(0x3000)
    earlier = newton_update(*start, *pilot_z(first[0], start), PILOT_SIGNS[0], 2)
    if distance >= 10:
        expected = newton_update(*earlier, *pilot_z(second[0], earlier), PILOT_SIGNS[0], 2)
    elif distance >= 4:
        expected = newton_update(*earlier, *pilot_z(second[0], start), PILOT_SIGNS[0], 2)
    else:
        expected = newton_update(*start, *pilot_z(second[0], start), PILOT_SIGNS[0], 2, base=earlier)
    assert model.coefficients[0] == expected
    assert expected != earlier


def late_lock_summaries(lanes, idle):
    """Lock on a band at 4088 and return (locked, c) of the next three symbols, the first after idle cycles."""
    entries = small_map()
    for k in range(4088, 4096):
        entries[k] = 0x30
    model = MerModel(lanes)
    channel = Channel(seed=13)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x8)
    model.apb_write(REG_PLC_START, 4088)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)

    def beats(c, preamble_symbol=None, gap=92):
        values = channel.symbol(entries, scattered_phase=c % 128, plc_start=4088,
                                preamble_symbol=preamble_symbol)
        return symbol_beats(*values, gap)

    for j in range(7):
        model.stream(beats(j - 8, j))
        model.wait(256)
    model.apb_write(REG_COMMAND, 1)
    model.stream(beats(-1, 7) + beats(0, gap=idle) + beats(1) + beats(2))
    model.wait(256)
    assert model.locked
    summaries = [data for _, data in model.take_records() if data >> 60 in (1, 2)]
    return [(first >> 56 & 1, second >> 32 & 127) for first, second in zip(summaries[2::2], summaries[3::2])]


@pytest.mark.parametrize("lanes", [2, 1])
def test_lock_after_a_short_gap_keeps_c_with_the_frame(lanes):
    assert late_lock_summaries(lanes, 19) == [(0, 0), (1, 1), (1, 2)]
    assert late_lock_summaries(lanes, 20) == [(1, 0), (1, 1), (1, 2)]


def probe_map():
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([8]) * 4096
    for k in range(0, 4096, 16):
        entries[k] = entries[k + 7] = 0x20 | 8
    return entries


def mer_readings(records):
    readings = []
    for _, data in records:
        if data >> 60 == 1:
            readings.append(10 * math.log10((data >> 40 & 0x1FFF) * (1 << 20) / (data & (1 << 40) - 1)))
    return readings


@pytest.mark.parametrize("lanes", [1, 2])
def test_upstream_probe_without_continuous_pilots(lanes):
    model = MerModel(lanes)
    entries = probe_map()
    channel = Channel(seed=21, mer_db=30.0)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x1)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    model.apb_write(REG_COMMAND, 1)
    for _ in range(8):
        model.stream(symbol_beats(*channel.symbol(entries), 100))
    model.wait(256)
    records = model.take_records()
    phases = [data >> 16 & 0xFFFF for _, data in records if data >> 60 == 2]
    print(f"lanes {lanes}: MER " + " ".join(f"{value:.1f}" for value in mer_readings(records)))
    assert model.register_value(REG_PHASE) == 0
    assert phases == [0] * 8
    assert min(mer_readings(records)[2:]) > 27.0


@pytest.mark.parametrize("lanes", [1, 2])
def test_mode_change_starts_from_phase_0(lanes):
    model = MerModel(lanes)
    channel = Channel(seed=23, mer_db=30.0, phase=1.3)
    downstream = small_map()
    probe = probe_map()
    model.apb_write(REG_COMMAND, 1)

    # Run two downstream symbols, two probe symbols from 1/H and two downstream symbols again
    for control, entries in ((0x30, downstream), (0x1, probe), (0x30, downstream)):
        load(model, entries)
        model.apb_write(REG_CONTROL, control)
        if control == 0x1:
            value_i = round(16384 * math.cos(channel.phase))
            value_q = round(-16384 * math.sin(channel.phase))
            model.apb_write(REG_COEF_INIT_VALUE, (value_q & 0xFFFF) << 16 | value_i & 0xFFFF)
        else:
            model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
        model.apb_write(REG_COMMAND, 4)
        model.wait(1100)
        for _ in range(2):
            model.stream(symbol_beats(*channel.symbol(entries), 100))
            model.wait(256)
        if control == 0x30:
            assert angle_error(model.register_value(REG_PHASE) & 0xFFFF, round(1.3 * 32768 / math.pi)) < 600

    # Check that the first symbol of each mode is stale at phase 0 and the probe reaches the SNR
    records = model.take_records()
    summaries = [data for _, data in records if data >> 60 in (1, 2)]
    stale = [data >> 53 & 1 for data in summaries[0::2]]
    applied = [data >> 16 & 0xFFFF for data in summaries[1::2]]
    readings = mer_readings(records)
    print(f"lanes {lanes}: applied {applied}, MER " + " ".join(f"{value:.1f}" for value in readings))
    assert stale == [1, 0, 1, 0, 1, 0]
    assert applied[0] == applied[2] == applied[3] == applied[4] == 0
    assert angle_error(applied[1], round(1.3 * 32768 / math.pi)) < 600
    assert angle_error(applied[5], round(1.3 * 32768 / math.pi)) < 600
    assert min(readings[2:4]) > 27.0


def follow_difference(difference, sample):
    """Return the reference difference after one sample, by the rule of the specification."""
    sample = (sample & 0xFFFF) - ((sample & 0x8000) << 1)
    error = ((sample << 4) - difference) & 0xFFFFF
    error -= (error & 0x80000) << 1
    return difference + (max(-1024, min(1023, error)) >> 4)


@pytest.mark.parametrize("upstream", [0, 1])
def test_one_lane_parity_without_continuous_pilots(upstream):
    model = MerModel(1)
    entries = small_map()
    for k in range(30, 4090, 61):
        entries[k] = 8
    for k in range(32, 4090, 62):
        entries[k] = 0x10 | 8
    channel = Channel(seed=22, phase=0.5)
    load(model, entries)
    model.apb_write(REG_CONTROL, upstream)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    model.apb_write(REG_COMMAND, 1)
    measured = []
    for _ in range(4):
        model.stream(symbol_beats(*channel.symbol(entries), 92))
        model.wait(256)
        measured.append(model.register_value(REG_PHASE) & 0xFFFF)
    summaries = [data for _, data in model.take_records() if data >> 60 in (1, 2)]
    stale = [data >> 53 & 1 for data in summaries[0::2]]
    applied = [data >> 16 & 0xFFFF for data in summaries[1::2]]
    phase = round(0.5 * 32768 / math.pi)
    assert angle_error(measured[0], phase) < 300
    assert angle_error(measured[2], phase) < 300

    # Check that an empty sum gives phase 0 upstream and keeps the phase in force downstream
    # Upstream the odd parity's phase 0 counts as a measured phase, so each symbol from symbol 1
    # on samples the reference difference as 0 less the even parity's phase. The difference
    # then moves by -4 a symbol, the clamp's limit.
    if upstream:
        assert measured[1] == measured[3] == 0
        assert stale == [1, 0, 0, 0]
        first = follow_difference(0, -measured[0])
        second = follow_difference(first, -measured[2])
        assert first >> 4 == -4 and second >> 4 == -8
        assert applied == [0, measured[0], -(first >> 4) & 0xFFFF, (measured[2] + (second >> 4)) & 0xFFFF]
    else:
        assert measured[1] == measured[0] and measured[3] == measured[2]
        assert stale == [1, 0, 1, 0]
        assert applied == [0, measured[0], measured[0], measured[2]]


def test_model_refuses_timing_dependent_outcomes():
    model = MerModel(2)
    entries = small_map()
    channel = Channel(seed=6)
    load(model, entries)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    with pytest.raises(ModelError, match="COEF_INIT"):
        model.stream(symbol_beats(*channel.symbol(entries), 92))

    # Read the sums too early, then start a symbol whose gap hides behind an APB access
    model = MerModel(2)
    load(model, entries)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    model.apb_write(REG_COMMAND, 1)
    model.stream(symbol_beats(*channel.symbol(entries), 92))
    with pytest.raises(ModelError, match="writes have finished"):
        model.table("sums")
    model.apb_write(REG_CONTROL, 0)
    with pytest.raises(ModelError, match="APB timing"):
        model.stream(symbol_beats(*channel.symbol(entries), 10))



@pytest.mark.parametrize("lanes", [2, 1])
def test_upstream_interpolation_leaves_continuous_pilots(lanes):
    entries = bytearray([0x30] * 8192)
    entries[:4096] = bytes([8]) * 4096
    entries[64] = entries[65] = entries[128] = entries[129] = 0x28
    entries[96] = entries[97] = 0x18
    model = MerModel(lanes)
    channel = Channel(seed=13, mer_db=30.0)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x1)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    for _ in range(2):
        model.stream(symbol_beats(*channel.symbol(entries), 92))
        model.wait(256)
    coefficients = [unpack_coefficient(model.apb_read(COEF_BASE + 4 * r)[0]) for r in range(4096)]

    # One lane interpolates each parity between its own anchors
    def line(q):
        start, end = (65, 128) if lanes == 2 else (64 + (q & 1), 128 + (q & 1))
        return tuple(interpolate(coefficients[start][n], coefficients[end][n], end - start, q - start)
                     for n in (0, 1))

    for q in (66, 67, 95, 98, 127):
        assert coefficients[q] == line(q)
    for q in (96, 97):
        assert coefficients[q] != line(q)
        assert coefficients[q][0] != 0x4000


# Identifier and drop counts

def test_id_value():
    assert MerModel(2).apb_read(REG_ID) == (0x4D455202, False)


def measuring_model(start=True):
    """Return a model with a loaded map and initialized coefficients, and a sender of one symbol."""
    model = MerModel(2)
    entries = small_map()
    channel = Channel(seed=13)
    load(model, entries)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)
    if start:
        model.apb_write(REG_COMMAND, 1)

    def send(first_beat_only=False):
        beats = symbol_beats(*channel.symbol(entries), 92)
        model.stream(beats[:1] if first_beat_only else beats)
        if first_beat_only:
            return beats[1:]
        model.wait(256)
        return []

    return model, send


def drop_fields(model):
    value = model.register_value(REG_DROP_COUNT)
    return value & 0xFFFF, value >> 16


def status_measuring(model):
    return model.apb_read(REG_STATUS)[0] >> 2 & 1


def test_drop_counts_saturate_and_clear_on_write():
    model, _ = measuring_model()
    model.drop(summaries=3, points=70000)
    assert drop_fields(model) == (3, 0xFFFF)
    model.drop(summaries=0xFFFF)
    assert drop_fields(model) == (0xFFFF, 0xFFFF)
    model.apb_write(REG_DROP_COUNT, 0, strobe=0)
    assert drop_fields(model) == (0, 0)


def test_drop_counts_clear_at_the_first_measured_beat():
    model, send = measuring_model()
    send()
    model.drop(summaries=2, points=5)
    model.apb_write(REG_COMMAND, 1)
    assert model.apb_read(REG_DROP_COUNT)[0] == 2 | 5 << 16

    # Clear with the first beat of the next symbol, then count from zero
    rest = send(first_beat_only=True)
    assert drop_fields(model) == (0, 0)
    assert model.register_value(REG_SYMBOL_COUNT) == 1
    model.drop(summaries=1)
    model.stream(rest)
    model.wait(256)
    model.drop(points=4)
    assert drop_fields(model) == (1, 4)


def test_saturated_drop_counts_clear_at_a_start():
    model, send = measuring_model()
    send()
    model.drop(summaries=0x10000, points=0x10000)
    model.apb_write(REG_COMMAND, 1)
    send()
    assert drop_fields(model) == (0, 0)


@pytest.mark.parametrize("commands", [[3], [2, 1], [1, 2]], ids=["together", "stop_then_start", "start_then_stop"])
def test_start_beaten_by_a_stop_clears_nothing(commands):
    model, send = measuring_model()
    send()
    model.drop(summaries=2, points=7)
    for bits in commands:
        model.apb_write(REG_COMMAND, bits)
    send()
    assert drop_fields(model) == (2, 7)
    assert status_measuring(model) == 0
    assert model.apb_read(REG_SYMBOL_COUNT)[0] == 1


def test_stop_keeps_drop_counts():
    model, send = measuring_model()
    send()
    model.drop(points=9)
    model.apb_write(REG_COMMAND, 2)
    send()
    model.apb_write(REG_COMMAND, 1)
    assert drop_fields(model) == (0, 9)
    send()
    assert drop_fields(model) == (0, 0)
    assert status_measuring(model) == 1


# Acquisition rules

PLC_START = 4088


def sweep_field(model):
    status = model.apb_read(REG_STATUS)[0]
    return status >> 3 & 1, status >> 8 & 0xFF


def locked_model(lanes, entries, sp_offset, shift=3, seed=11):
    """Lock a model on the PLC preamble and return it with a sender of symbol c."""
    model = MerModel(lanes)
    channel = Channel(seed=seed, echo=True, mer_db=40.0)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x8 | shift << 4)
    model.apb_write(REG_SP_OFFSET, sp_offset)
    model.apb_write(REG_PLC_START, PLC_START)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)

    def send(c, preamble_symbol=None):
        x_i, x_q = channel.symbol(entries, scattered_phase=(sp_offset + c) % 128, plc_start=PLC_START,
                                  preamble_symbol=preamble_symbol)
        model.stream(symbol_beats(x_i, x_q, 92))
        model.wait(256)
        return x_i, x_q

    for j in range(8):
        send(j - 8, j)
    assert model.locked
    return model, send


def acquisition_map():
    entries = small_map()
    for k in range(PLC_START, PLC_START + 8):
        entries[k] = 0x30
    return entries


def test_own_pilot_symbol():
    assert own_pilot_symbol(5, 5) == 128
    assert own_pilot_symbol(20, 5) == 143
    assert own_pilot_symbol(21, 5) == 16
    assert own_pilot_symbol(4, 5) == 127
    assert own_pilot_symbol(4000, 90) == (4000 - 90) % 128
    assert sorted(own_pilot_symbol(q, 37) for q in range(300, 428)) == list(range(16, SWEEP_SYMBOLS))


def test_pilot_error_power():
    model = MerModel(2)
    entries = bytearray([0x30] * 8192)
    entries[100] = 0x10
    entries[102] = 0x15
    load(model, entries)
    model.apb_write(REG_COEF_INIT_VALUE, 0x2000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)

    # Coefficient 8.0 and the reset rotation make z = 8 x
    x_i, x_q = [0] * 4096, [0] * 4096
    x_i[100], x_q[100] = PILOT_SIGNS[100] * 1900 + 3, -37
    x_i[102], x_q[102] = PILOT_SIGNS[102] * 2047, 250
    model.apb_write(REG_COMMAND, 1)
    model.stream(symbol_beats(x_i, x_q, 92))
    model.wait(256)

    expected = {}
    for k in (100, 102):
        e_i = (8 * x_i[k] - PILOT_SIGNS[k] * 16384) >> 1
        e_q = (8 * x_q[k]) >> 1
        expected[k] = min((e_i * e_i + e_q * e_q + 32) >> 6, (1 << 24) - 1)
        assert model.apb_read(SUM_BASE + 4 * k)[0] == expected[k]
    first = [data for _, data in model.take_records() if data >> 60 == 1][0]
    assert first >> 40 & 0x1FFF == 2
    assert first & (1 << 40) - 1 == sum(expected.values())


def test_excluded_subcarrier_never_measured():
    entries = acquisition_map()
    sp_offset = 5
    entries[133] = 0x38
    entries[261] = 0x00
    entries[389] = 0x1F
    model, send = locked_model(2, entries, sp_offset)

    # Symbol c = 0 has scattered pilots on 133 (class 3), 261 (profile 0) and 389 (profile 15)
    model.apb_write(REG_COMMAND, 1)
    send(0)
    scattered = {k for k in range(4096) if (k - sp_offset) % 128 == 0}
    measured = [k for k in range(4096) if entries[k] >> 4 & 3 != 3
                and (k in scattered or entries[k] >> 4 & 3 or 1 <= entries[k] & 15 <= 14)]
    first = [data for _, data in model.take_records() if data >> 60 == 1][0]
    assert model.apb_read(SUM_BASE + 4 * 133)[0] == 0
    assert model.apb_read(SUM_BASE + 4 * 261)[0] > 0
    assert model.apb_read(SUM_BASE + 4 * 389)[0] > 0
    assert first >> 40 & 0x1FFF == len(measured)


@pytest.mark.parametrize("lanes", [2, 1])
def test_excluded_position_is_no_anchor(lanes):
    entries = acquisition_map()
    sp_offset = 5
    for k in range(250, 270):
        entries[k] = 0x30
    entries[201] = 0x28
    model, send = locked_model(lanes, entries, sp_offset)

    # Symbol c = 0 has its pattern on 133, 261 (class 3) and 389, so nothing is interpolated
    # across 261 and the anchors on either side fill up to it
    send(0)
    after = model.table("coefs")
    own_parity = [r for r in range(4096) if lanes == 2 or r & 1 == sp_offset & 1]
    filled_low = [r for r in own_parity if 133 < r < 261 and entries[r] >> 4 != 1]
    filled_high = [r for r in own_parity if 261 < r < 389 and entries[r] >> 4 != 1]
    interpolated = [r for r in own_parity if 5 < r < 133 and entries[r] >> 4 != 1]
    assert 201 in filled_low
    assert [r for r in filled_low if after[r] != after[133]] == []
    assert [r for r in filled_high if after[r] != after[389]] == []
    assert len({after[r] for r in interpolated}) > 1


@pytest.mark.parametrize("lanes", [2, 1])
def test_fills_beside_class_3(lanes):
    entries = acquisition_map()
    sp_offset = 5
    for k in list(range(0, 136)) + list(range(1500, 1700)) + list(range(3960, 4096)):
        entries[k] = 0x30
    model, send = locked_model(lanes, entries, sp_offset)

    # Symbol c = 0 has its pattern on 5, 133, 1541, 1669 and 3973 in class 3, so the fills
    # run from 261 down to 134, 1413 up to 1540, 1797 down to 1670 and 3845 up to 3972
    before = model.table("coefs")
    send(0)
    after = model.table("coefs")
    own_parity = [r for r in range(4096) if lanes == 2 or r & 1 == sp_offset & 1]
    changed = [r for r in own_parity if after[r] != before[r] and entries[r] >> 4 != 1]
    assert changed[0] == min(r for r in own_parity if r > 133)
    assert changed[-1] == max(r for r in own_parity if r < 3973)
    assert [r for r in changed if 1540 < r < 1670] == []
    for anchor, low, high in ((261, 134, 261), (1413, 1414, 1541), (1797, 1670, 1797), (3845, 3846, 3973)):
        assert [r for r in own_parity if low <= r < high and entries[r] >> 4 != 1
                and after[r] != after[anchor]] == []


def test_window_change_restarts_sweep():
    model = MerModel(2)
    entries = bytearray([8] * 8192)
    channel = Channel(seed=12, size=8192, spacing=25e3)
    load(model, entries)
    model.apb_write(REG_CONTROL, 0x2)
    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
    model.apb_write(REG_COMMAND, 4)
    model.wait(1100)

    def send(count):
        for _ in range(count):
            model.stream(symbol_beats(*channel.symbol(entries), 184))
            model.wait(256)
        return sweep_field(model)

    assert send(3) == (1, 2)
    model.apb_write(REG_CONTROL, 0x6)
    assert send(1) == (1, 0)
    assert send(1) == (1, 1)
    model.apb_write(REG_CONTROL, 0x6)
    assert send(1) == (1, 2)
    model.apb_write(REG_CONTROL, 0x2)
    assert send(1) == (1, 0)


def test_whole_step_in_first_sweep_only():
    entries = acquisition_map()
    sp_offset = 9
    shift = 3
    model, send = locked_model(1, entries, sp_offset, shift)
    k = 2 * 128 + sp_offset

    def updates(c):
        """Send symbol c and return its update of coefficient k, with the step 2^0 and 2^-m."""
        weight = unpack_coefficient(model.apb_read(COEF_BASE + 4 * k)[0])
        x_i, x_q = send(c)
        applied = wrap(model.apb_read(REG_PHASE)[0] >> 16, 16)
        z_i, z_q = derotate(*equalize(x_i[k], x_q[k], *weight), *cordic_cos_sin(applied))
        result = unpack_coefficient(model.apb_read(COEF_BASE + 4 * k)[0])
        full = newton_update(*weight, z_i, z_q, PILOT_SIGNS[k], 0)
        smoothed = newton_update(*weight, z_i, z_q, PILOT_SIGNS[k], shift)
        assert full != smoothed
        return result, full, smoothed

    # Scattered pilots sit on k in symbols 0, 128 and 256 after the lock
    result, full, _ = updates(0)
    assert result == full
    for c in range(1, 128):
        send(c)
    result, full, _ = updates(128)
    assert result == full
    for c in range(129, SWEEP_SYMBOLS):
        send(c)
    assert sweep_field(model) == (1, SWEEP_SYMBOLS - 1)
    send(SWEEP_SYMBOLS)
    assert sweep_field(model) == (0, SWEEP_SYMBOLS)
    for c in range(SWEEP_SYMBOLS + 1, 256):
        send(c)
    result, _, smoothed = updates(256)
    assert result == smoothed
