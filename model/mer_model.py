# MER analyzer reference model

import math

WINDOW_SIZE = 4096
MAP_SIZE = 8192
ID_VALUE = 0x4D455202
PLC_PREAMBLE = 0xB5E319A64C7DF028

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_COMMAND = 0x0008
REG_STATUS = 0x000C
REG_COEF_INIT_VALUE = 0x0010
REG_PLC_START = 0x0014
REG_PLC_THRESHOLD = 0x0018
REG_SP_OFFSET = 0x001C
REG_POINT_FIRST = 0x0020
REG_POINT_COUNT = 0x0024
REG_SYMBOL_COUNT = 0x0028
REG_DROP_COUNT = 0x002C
REG_PHASE = 0x0030

MAP_BASE = 0x2000
COEF_BASE = 0x4000
SUM_BASE = 0x8000
TABLE_END = 0xC000

WRITABLE_MASKS = {
    REG_CONTROL: 0x7F,
    REG_COEF_INIT_VALUE: 0xFFFFFFFF,
    REG_PLC_START: 0x1FFE,
    REG_PLC_THRESHOLD: 0x3F,
    REG_SP_OFFSET: 0x7F,
    REG_POINT_FIRST: 0x1FFF,
    REG_POINT_COUNT: 0xF,
}

RESET_VALUES = {
    REG_CONTROL: 0,
    REG_COEF_INIT_VALUE: 0x00001000,
    REG_PLC_START: 0,
    REG_PLC_THRESHOLD: 52,
    REG_SP_OFFSET: 0,
    REG_POINT_FIRST: 0,
    REG_POINT_COUNT: 0,
}

COEF_INIT_CYCLES = 1024
COEF_WRITE_CYCLES = 160
PILOT_WRITE_CYCLES = 12
INTERPOLATION_WRITE_CYCLES = 17
MIDPOINT_WRITE_CYCLES = 13
PILOT_STEP_FORWARD = 4
PHASE_GAP_CYCLES = 65
PLC_LOCK_CYCLES = 21
SWEEP_LEAD_IN = 16
SWEEP_SYMBOLS = 128 + SWEEP_LEAD_IN

# Parities' reference difference with one lane: gain 2^-4 on an error clamped to +/-64, four
# fraction bits
REFERENCE_SHIFT = 4
REFERENCE_FRACTION = 4
REFERENCE_BITS = 16 + REFERENCE_FRACTION
REFERENCE_LIMIT = 64

POINT_MARGIN = 32

# Slicer constants per profile: levels I, levels Q, corner, D_b, G_b
PROFILES = {
    1: (2, 1, 0, 2097152, 1024),
    2: (2, 2, 0, 1482910, 1448),
    3: (4, 2, 0, 856159, 2508),
    4: (4, 4, 0, 663178, 3238),
    5: (6, 6, 1, 468937, 4579),
    6: (8, 8, 0, 323598, 6636),
    7: (12, 12, 2, 231592, 9273),
    8: (16, 16, 0, 160844, 13351),
    9: (24, 24, 4, 115444, 18602),
    10: (32, 32, 0, 80304, 26742),
    11: (48, 48, 8, 57679, 37232),
    12: (64, 64, 0, 40137, 53504),
    13: (96, 96, 16, 28834, 74477),
    14: (128, 128, 0, 20067, 107016),
}

CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(16)]
CORDIC_START = 9949

RECIPROCALS = [0, 0] + [(131072 + d) // (2 * d) for d in range(2, 129)]


class ModelError(Exception):
    pass


# Word helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def usat(value, bits):
    high = (1 << bits) - 1
    if value > high:
        return high
    return 0 if value < 0 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def merge_bytes(old, new, strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask | new & mask) & 0xFFFFFFFF


# Pilot signs and PLC pattern

def lfsr_outputs(count):
    state = 0x1FFF
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ state >> 1 ^ state >> 3 ^ state >> 4) & 1
        state = state >> 1 | feedback << 12
    return bits


PILOT_SIGNS = [-1 if bit else 1 for bit in lfsr_outputs(MAP_SIZE)]


def preamble_bit(symbol, subcarrier):
    return PLC_PREAMBLE >> (8 * symbol + subcarrier) & 1


PLC_EXPECTED = [[preamble_bit(j, i) ^ preamble_bit(j - 1, i) if j else 0 for i in range(8)]
                for j in range(8)]


# Datapath arithmetic

def equalize(x_i, x_q, w_i, w_q):
    y_i = sat((x_i * w_i - x_q * w_q + 512) >> 10, 16)
    y_q = sat((x_i * w_q + x_q * w_i + 512) >> 10, 16)
    return y_i, y_q


def derotate(y_i, y_q, cosine, sine):
    z_i = sat((y_i * cosine + y_q * sine + 8192) >> 14, 16)
    z_q = sat((y_q * cosine - y_i * sine + 8192) >> 14, 16)
    return z_i, z_q


def slice_point(z_i, z_q, profile):
    if not 1 <= profile <= 14:
        profile = 14
    levels_i, levels_q, corner, step, gain = PROFILES[profile]
    index_i = clamp((z_i * gain) >> 24, -(levels_i // 2), levels_i // 2 - 1)
    if levels_q == 1:
        return ((2 * index_i + 1) * step + 128) >> 8, 0
    index_q = clamp((z_q * gain) >> 24, -(levels_q // 2), levels_q // 2 - 1)

    # Move points out of a removed corner
    if corner:
        magnitude_i = index_i if index_i >= 0 else -index_i - 1
        magnitude_q = index_q if index_q >= 0 else -index_q - 1
        bound = levels_i // 2 - corner
        if magnitude_i >= bound and magnitude_q >= bound:
            if abs(z_i) > abs(z_q):
                index_q = bound - 1 if index_q >= 0 else -bound
            else:
                index_i = bound - 1 if index_i >= 0 else -bound

    p_i = ((2 * index_i + 1) * step + 128) >> 8
    p_q = ((2 * index_q + 1) * step + 128) >> 8
    return p_i, p_q


def error_power(e_i, e_q):
    return usat((e_i * e_i + e_q * e_q + 32) >> 6, 24)


def newton_update(w_i, w_q, z_i, z_q, sign, shift, continuous=False, base=None):
    """Return the pilot's new coefficient, its step added to base (W unless given)."""
    e_i = 16384 - sign * z_i
    e_q = 0 if continuous else -sign * z_q
    u_i = w_i * e_i - w_q * e_q
    u_q = w_i * e_q + w_q * e_i
    rounding = 1 << (13 + shift)
    base_i, base_q = (w_i, w_q) if base is None else base
    return (sat(base_i + ((u_i + rounding) >> (14 + shift)), 16),
            sat(base_q + ((u_q + rounding) >> (14 + shift)), 16))


def interpolate(w_start, w_end, distance, offset):
    slope = (w_end - w_start) * RECIPROCALS[distance]
    return sat(w_start + ((slope * offset + 32768) >> 16), 16)


def own_pilot_symbol(q, sweep_phase, lead_in=SWEEP_LEAD_IN):
    offset = (q - sweep_phase) & 127
    return offset + 128 if offset < lead_in else offset


def cordic_angle(t_i, t_q):
    x, y, angle = wrap(t_i, 28), wrap(t_q, 28), 0

    # Give an empty pilot sum phase 0
    if x == 0 and y == 0:
        return 0

    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x, y = wrap(x, 28), wrap(y, 28)
    return wrap(angle, 16)


def cordic_cos_sin(phase):
    phase = wrap(phase, 16)
    x, y, angle = CORDIC_START, 0, phase
    if phase >= 16384 or phase < -16384:
        x, angle = -CORDIC_START, wrap(phase - 32768, 16)
    for i, step in enumerate(CORDIC_ANGLES):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        x, y = wrap(x, 18), wrap(y, 18)
    return sat(x, 16), sat(y, 16)


def pack_coefficient(w_i, w_q):
    return (w_i & 0xFFFF) | (w_q & 0xFFFF) << 16


def unpack_coefficient(word):
    return wrap(word, 16), wrap(word >> 16, 16)


class Symbol:
    pass


class MerModel:
    def __init__(self, lanes=2, interpolate_every_symbol=False, sparse_sum_writes=False,
                 sweep_lead_in=SWEEP_LEAD_IN, first_sweep_full_step=True, window_restart=True,
                 interpolate_continuous=False, hold_edges=True):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        if not 0 <= sweep_lead_in < 128:
            raise ValueError("the lead-in is 0 to 127 symbols")
        self.lanes = lanes
        self.interpolate_every_symbol = interpolate_every_symbol
        self.sparse_sum_writes = sparse_sum_writes

        # Other acquisition rules, for the acquisition study
        self.sweep_lead_in = sweep_lead_in
        self.sweep_symbols = 128 + sweep_lead_in
        self.first_sweep_full_step = first_sweep_full_step
        self.window_restart = window_restart
        self.interpolate_continuous = interpolate_continuous
        self.hold_edges = hold_edges

        # Tables hold None until written, because their power-up contents are unknown
        self.subcarrier_map = [None] * MAP_SIZE
        self.coefficients = [None] * WINDOW_SIZE
        self.error_sums = [None] * WINDOW_SIZE

        # Recent pilot updates of each entry: (beat cycle, value before, value after)
        self.pilot_updates = {}

        # Edge at which each interpolation write of a symbol cut short lands, with the value
        # that the entry holds until then
        self.interpolation_landing = {}

        # Landing edge of each such write that a later pilot update overrides, and of the one
        # that each lane's guard still has to drop
        self.overridden_landing = {}
        self.guarded_landing = {}

        self.registers = dict(RESET_VALUES)
        self.records = []
        self.cycle = 0
        self.apb_count = 0
        self.symbol = None
        self.last_beat = None
        self.window_end = None
        self.coef_init_start = None

        self.measuring = False
        self.pending_start = False
        self.pending_stop = False
        self.reach = [0, 0]
        self.symbol_number = 0
        self.symbol_count = 0
        self.symbols_since_reset = 0
        self.summary_drops = 0
        self.point_drops = 0

        self.locked = False
        self.lock_band = None
        self.next_c = 0
        self.current_c = 0
        self.plc_previous = None
        self.plc_flips = []
        self.plc_score = None

        self.sweep_pending = False
        self.sweep_active = False
        self.sweep_symbol = 0
        self.sweep_phase = 0
        self.previous_window = 0

        self.last_phase = 0
        self.phase_held = False
        self.previous_upstream = 0
        self.applied_phase = 0
        self.applied_rotation = (16384, 0)
        self.cut = False

        # Phases for the next symbol of each parity, as measured and as in force
        self.history_upstream = 0
        self._clear_reference()
        self.next_rotations = [(0, (16384, 0))] * 2
        self.rotations_in_force = [(0, (16384, 0))] * 2

    # Timing bookkeeping

    def _stamp(self):
        return self.cycle, self.apb_count

    def _elapsed(self, stamp):
        """Return the least possible cycle count since stamp and whether it is exact."""
        return self.cycle - stamp[0], stamp[1] == self.apb_count

    def wait(self, cycles):
        self.cycle += cycles
        self._decide_lock()

    def _host_access(self):
        if self.symbol is not None:
            raise ModelError("host access in the middle of a symbol")
        self.apb_count += 1

    def _check_tables_quiet(self):
        if self.window_end is not None and self._elapsed(self.window_end)[0] < COEF_WRITE_CYCLES:
            raise ModelError("table access before the last symbol's writes have finished")

    # APB

    def apb_write(self, address, data, strobe=0xF):
        """Perform one APB write and return False where the transfer ends with apb_pslverr."""
        self._host_access()
        data &= 0xFFFFFFFF
        if MAP_BASE <= address < COEF_BASE:
            word = address & ~3
            for lane in range(4):
                if strobe >> lane & 1:
                    self.subcarrier_map[word - MAP_BASE + lane] = data >> (8 * lane) & 0xFF
            return True
        if COEF_BASE <= address < SUM_BASE:
            self._check_tables_quiet()
            index = (address - COEF_BASE) >> 2
            old = self.coefficients[index]
            if old is None and strobe != 0xF:
                raise ModelError("partial write to a coefficient of unknown value")
            old_word = pack_coefficient(*old) if old else 0
            self.coefficients[index] = unpack_coefficient(merge_bytes(old_word, data, strobe))
            self.pilot_updates.pop(index, None)
            return True
        if SUM_BASE <= address < TABLE_END:
            self._check_tables_quiet()
            index = (address - SUM_BASE) >> 2
            old = self.error_sums[index]
            if old is None and strobe != 0xF:
                raise ModelError("partial write to an error sum of unknown value")
            self.error_sums[index] = merge_bytes(old or 0, data, strobe)
            return True

        register = address & ~3
        if register in WRITABLE_MASKS:
            value = merge_bytes(self.registers[register], data, strobe)
            self.registers[register] = value & WRITABLE_MASKS[register]
        elif register == REG_COMMAND:
            if strobe & 1:
                self._command(data & 0xF)
        elif register == REG_DROP_COUNT:
            self.summary_drops = self.point_drops = 0
        elif register not in (REG_ID, REG_STATUS, REG_SYMBOL_COUNT, REG_DROP_COUNT, REG_PHASE):
            return False
        return True

    def _command(self, bits):
        if bits & 1:
            self.pending_start = True
        if bits & 2:
            self.pending_stop = True
        if bits & 4:
            self._coef_init()
        if bits & 8:
            self.locked = False
            self.lock_band = None
            self.next_c = 0
            self.plc_previous = None
            self.plc_flips = []

    def _coef_init(self):
        if self.coef_init_start is not None:
            if self._elapsed(self.coef_init_start)[0] < COEF_INIT_CYCLES:
                raise ModelError("COEF_INIT may meet a running initialization")
        if self.window_end is not None and self._elapsed(self.window_end)[0] < COEF_WRITE_CYCLES:
            raise ModelError("COEF_INIT would drop the last symbol's coefficient writes")
        value = unpack_coefficient(self.registers[REG_COEF_INIT_VALUE])
        self.coefficients = [value] * WINDOW_SIZE
        self.pilot_updates = {}
        self.interpolation_landing = {}
        self.overridden_landing = {}
        self.guarded_landing = {}
        self._clear_reference()
        self.coef_init_start = self._stamp()
        self.sweep_pending = True

    def apb_read(self, address):
        """Perform one APB read and return (data, error)."""
        self._host_access()
        if MAP_BASE <= address < COEF_BASE:
            word = address & ~3
            data = 0
            for lane in range(4):
                entry = self.subcarrier_map[word - MAP_BASE + lane]
                if entry is None:
                    raise ModelError(f"map byte {word - MAP_BASE + lane:#x} read before it was written")
                data |= entry << (8 * lane)
            return data, False
        if COEF_BASE <= address < SUM_BASE:
            return self._table_word(self.coefficients, (address - COEF_BASE) >> 2, True), False
        if SUM_BASE <= address < TABLE_END:
            return self._table_word(self.error_sums, (address - SUM_BASE) >> 2, False), False
        register = address & ~3
        if register > REG_PHASE:
            return 0, True
        return self.register_value(register), False

    def _table_word(self, table, index, coefficient):
        self._check_tables_quiet()
        entry = table[index]
        if entry is None:
            raise ModelError(f"table entry {index} read before it was written")
        return pack_coefficient(*entry) if coefficient else entry

    def register_value(self, register):
        if register in WRITABLE_MASKS:
            return self.registers[register]
        if register == REG_ID:
            return ID_VALUE
        if register == REG_STATUS:
            if self._decide_lock():
                raise ModelError("PLC_LOCKED read before the lock decision")
            if self.coef_init_start is not None and self._elapsed(self.coef_init_start)[0] < COEF_INIT_CYCLES:
                raise ModelError("COEF_INIT_BUSY depends on APB timing")
            c_field = self.current_c & 127 if self.locked else 0
            return (int(self.locked) | int(self.measuring) << 2 | int(self.sweep_active) << 3
                    | min(self.sweep_symbol, self.sweep_symbols) << 8 | c_field << 16)
        if register == REG_SYMBOL_COUNT:
            return self.symbol_count & 0xFFFF
        if register == REG_PHASE:
            return self.last_phase & 0xFFFF | (self.applied_phase & 0xFFFF) << 16
        if register == REG_DROP_COUNT:
            return self.summary_drops | self.point_drops << 16
        return 0

    def register_values(self):
        return {address: self.register_value(address) for address in range(0, REG_PHASE + 4, 4)}

    def table(self, name):
        """Return the 4,096 APB words of the error-sum or coefficient table."""
        self._check_tables_quiet()
        entries = self.error_sums if name == "sums" else self.coefficients
        if any(entry is None for entry in entries):
            raise ModelError(f"{name} table holds entries that were never written")
        if name == "sums":
            return list(entries)
        return [pack_coefficient(*entry) for entry in entries]

    def take_records(self):
        records, self.records = self.records, []
        return records

    def drop(self, summaries=0, points=0):
        """Count records lost on a stalled result stream, which the model does not time.

        Drops count in the measurement that runs at the call. That is also the rule for a
        record lost after a measurement start whose symbol began before it.
        """
        self.summary_drops = min(self.summary_drops + summaries, 0xFFFF)
        self.point_drops = min(self.point_drops + points, 0xFFFF)

    # Subcarrier stream

    def stream(self, beats):
        """Accept (idle, tuser, tdata) beats, each after its idle cycles."""
        for idle, tuser, tdata in beats:
            self.accept(self.cycle + idle + 1, tuser, tdata)

    def accept(self, cycle, tuser, tdata):
        if cycle <= self.cycle:
            raise ModelError("beat cycles must increase")
        self.cycle = cycle
        index = tuser & 0x1FFF
        if tuser >> 13 & 1:
            if index != 0:
                raise ModelError("symbol start with a nonzero index")
            if self.symbol is not None:
                self._cut_symbol()
            self._start_symbol()
        symbol = self.symbol
        if symbol is None:
            raise ModelError("beat outside a symbol")
        if index != symbol.next_index:
            raise ModelError(f"beat index {index} where {symbol.next_index} was due")

        symbol.beat_cycles[index >> 1] = cycle
        symbol.x_i[index] = wrap(tdata, 12)
        symbol.x_q[index] = wrap(tdata >> 12, 12)
        symbol.x_i[index + 1] = wrap(tdata >> 24, 12)
        symbol.x_q[index + 1] = wrap(tdata >> 36, 12)
        symbol.next_index += 2
        if index == symbol.plc_start + 6:
            symbol.band_end = self._stamp()
        if index == symbol.window_base + WINDOW_SIZE - 2:
            symbol.window_end = self._stamp()
        if index == symbol.size - 2:
            self._finish_symbol()

    def _decide_lock(self):
        """Take a lock whose decision is due and return whether one is still being decided."""
        if self.lock_band is None:
            return False
        gap, exact = self._elapsed(self.lock_band)
        if gap < PLC_LOCK_CYCLES:
            if not exact:
                raise ModelError("lock decision against a symbol start depends on APB timing")
            return True
        self.lock_band = None
        self.locked = True
        self.next_c = 0
        self.sweep_pending = True
        return False

    def _start_symbol(self):
        late_lock = self._decide_lock()
        if self.coef_init_start is not None and self._elapsed(self.coef_init_start)[0] < COEF_INIT_CYCLES:
            raise ModelError("symbol overlaps a COEF_INIT")

        # Apply measurement commands
        if self.pending_stop:
            self.measuring = False
        elif self.pending_start:
            self.measuring = True
            self.symbol_number = 0
            self.symbol_count = 0
            self.reach = [0, 0]
            self.summary_drops = self.point_drops = 0
        self.pending_start = self.pending_stop = False

        # Take the registers
        symbol = Symbol()
        control = self.registers[REG_CONTROL]
        symbol.upstream = control & 1
        symbol.size = 8192 if control >> 1 & 1 else 4096
        symbol.window = control >> 2 & 1
        symbol.plc_enable = control >> 3 & 1
        symbol.shift = control >> 4 & 7
        if symbol.window and symbol.size == 4096:
            raise ModelError("window 1 of a 4K symbol")
        symbol.window_base = WINDOW_SIZE * symbol.window
        sp_offset = self.registers[REG_SP_OFFSET]
        symbol.point_first = self.registers[REG_POINT_FIRST]
        symbol.point_count = min(self.registers[REG_POINT_COUNT], 8)
        symbol.plc_start = self.registers[REG_PLC_START]
        symbol.x_i = [0] * symbol.size
        symbol.x_q = [0] * symbol.size
        symbol.beat_cycles = [None] * (symbol.size >> 1)
        symbol.next_index = 0
        symbol.window_end = None
        symbol.band_end = None

        # Count symbols since lock
        symbol.locked = self.locked
        symbol.c = 0
        if self.locked:
            symbol.c = self.next_c
            self.next_c += 1
        self.current_c = symbol.c
        symbol.scattered_phase = None
        if symbol.locked and not symbol.upstream:
            symbol.scattered_phase = (sp_offset + symbol.c) & 127

        # Advance the first sweep
        # A new window finds the other window's coefficients in the table, so it starts
        # the sweep again.
        window_changed = symbol.window != self.previous_window and self.window_restart
        self.previous_window = symbol.window
        if self.sweep_pending or window_changed:
            self.sweep_pending = False
            self.sweep_active = True
            self.sweep_symbol = 0
            self.sweep_phase = (sp_offset + symbol.c) & 127
        elif self.sweep_active:
            self.sweep_symbol += 1
            if self.sweep_symbol >= self.sweep_symbols:
                self.sweep_active = False
        symbol.sweep_active = self.sweep_active
        symbol.sweep_symbol = self.sweep_symbol
        symbol.sweep_phase = self.sweep_phase

        # Pick the parity served by one lane
        if self.lanes == 1:
            if symbol.scattered_phase is not None:
                symbol.parity = symbol.scattered_phase & 1
            else:
                symbol.parity = self.symbols_since_reset & 1
        else:
            symbol.parity = 0
        self.symbols_since_reset += 1

        # Choose the phase applied to this symbol
        # A change of mode drops the phases of the other mode, as a reset does. A stale symbol
        # takes its own parity's phase from the pair in force.
        if self.last_beat is None or symbol.upstream != self.previous_upstream:
            self.rotations_in_force = [(0, (16384, 0))] * 2
            symbol.stale = True
        elif self.cut or self.phase_held:
            symbol.stale = True
        else:
            gap, exact = self._elapsed(self.last_beat)
            if gap >= PHASE_GAP_CYCLES:
                self.rotations_in_force = list(self.next_rotations)
                symbol.stale = False
            elif exact:
                symbol.stale = True
            else:
                raise ModelError("symbol gap depends on APB timing")
        self.applied_phase, self.applied_rotation = self.rotations_in_force[symbol.parity]
        self.cut = False
        self.previous_upstream = symbol.upstream
        symbol.phase = self.applied_phase
        symbol.rotation = self.applied_rotation

        # Number the measured symbol
        symbol.measured = self.measuring
        if self.measuring:
            symbol.number = self.symbol_number
            self.symbol_number += 1
            self.symbol_count += 1

        # Take a lock decided during this symbol's first beats
        # The symbol stays unlocked but counts as c = 0, so the next one has c = 1.
        if late_lock:
            self.lock_band = None
            self.locked = True
            self.next_c = 1
            self.sweep_pending = True
        self.symbol = symbol

    def _finish_symbol(self):
        symbol = self.symbol
        self.symbol = None
        self.last_beat = self._stamp()
        self.window_end = symbol.window_end
        self._process_window(symbol)
        self._detect_plc(symbol)

    def _cut_symbol(self):
        """End a symbol at the next symbol's start.

        Its beats so far add to the sums, update their pilots and interpolate between the
        anchors that arrived, a whole PLC band counts, and it gives no summary and no phase.
        The model leaves out points on a cut symbol, so it refuses points in the part that
        arrived, and a cut after the window's end.
        """
        symbol = self.symbol
        self.symbol = None
        self.cut = True
        if symbol.window_end is not None:
            raise ModelError("symbol cut after its window ended")
        self._process_window(symbol, max(symbol.next_index - symbol.window_base, 0))
        if symbol.band_end is not None:
            self._detect_plc(symbol)

    def _process_window(self, symbol, reached=WINDOW_SIZE):
        base = symbol.window_base
        subcarrier_map = self.subcarrier_map
        coefficients = self.coefficients
        sums = self.error_sums
        x_i, x_q = symbol.x_i, symbol.x_q
        cosine, sine = symbol.rotation
        shift = symbol.shift
        scattered_phase = symbol.scattered_phase
        upstream = symbol.upstream
        write_sums = symbol.measured
        reach = self.reach[symbol.parity]
        sparse = self.sparse_sum_writes
        scattered_anchors = scattered_phase is not None and (
            symbol.sweep_active or self.interpolate_every_symbol)

        # Refuse points near the window end, because there the order against the summary
        # depends on the point latency of the RTL
        point_low = symbol.point_first
        point_high = point_low + symbol.point_count if symbol.measured else point_low
        if point_high > point_low and point_low <= base + WINDOW_SIZE - 1 and point_high > base:
            if min(point_high, base + WINDOW_SIZE) > base + WINDOW_SIZE - POINT_MARGIN:
                raise ModelError("point records near the window end race the summary")

        pilot_writes = {}
        anchors = []
        points = []
        total = count = 0
        cpe_i = cpe_q = 0
        indices = range(symbol.parity, WINDOW_SIZE, 2) if self.lanes == 1 else range(WINDOW_SIZE)

        for r in indices:
            if r >= reached:
                break
            k = base + r
            entry = subcarrier_map[k]
            if entry is None:
                raise ModelError(f"map entry {k} read before it was written")
            weight = coefficients[r]
            if weight is None:
                raise ModelError(f"coefficient {r} read before it was written")
            step_weight = base_weight = weight
            cycle = symbol.beat_cycles[k >> 1]

            # Read the coefficient before a cut symbol's interpolation that has not landed
            pending = self.interpolation_landing.get(r)
            early = pending is not None and cycle < pending[0][0] - 2
            if pending is not None and pending[0][0] - 2 <= cycle < pending[0][1] - 2:
                raise ModelError(f"beat of coefficient {r} before the interpolation of a cut symbol lands")
            if r in self.pilot_updates:
                weight, step_weight, base_weight = self._pilot_views(r, cycle)
                close = cycle - self.pilot_updates[r][-1][0] <= PILOT_WRITE_CYCLES
                if early and close:
                    raise ModelError(f"beat of coefficient {r} meets a pilot update and an interpolation on their way")
                overridden = self.overridden_landing.get(r)
                if close and overridden is not None and cycle >= overridden - 2:
                    raise ModelError(f"beat of coefficient {r} may read an interpolation that a pilot update overrides")
            if early:
                weight = step_weight = base_weight = pending[1]
            kind = entry >> 4 & 3
            profile = entry & 15
            scattered = scattered_phase is not None and kind != 3 and (k - scattered_phase) & 127 == 0
            pilot = scattered or kind == 1 or kind == 2
            measured = kind != 3 and (pilot or 1 <= profile <= 14)

            # Equalize and derotate
            y_i, y_q = equalize(x_i[k], x_q[k], weight[0], weight[1])
            z_i, z_q = derotate(y_i, y_q, cosine, sine)

            # Slice and accumulate
            power = 0
            sign = PILOT_SIGNS[k]
            if measured and pilot:
                power = error_power((z_i - sign * 16384) >> 1, z_q >> 1)
            elif measured:
                p_i, p_q = slice_point(z_i, z_q, profile)
                power = error_power(z_i - p_i, z_q - p_q)
            if measured:
                total += power
                count += 1
            if write_sums and (measured or not sparse):
                # Entries beyond the part of the window visited in this measurement start from 0
                if r >> 1 >= reach:
                    old = 0
                else:
                    old = sums[r]
                    if old is None:
                        raise ModelError(f"error sum {r} accumulated before it was written")
                sums[r] = usat(old + power, 32)

            # Track the pilots
            if kind == 1 and not scattered:
                cpe_i += sign * y_i
                cpe_q += sign * y_q
            if pilot:
                continuous = kind == 1 and not scattered
                full_step = scattered and symbol.sweep_active and self.first_sweep_full_step
                step = 0 if full_step else shift
                updated = newton_update(step_weight[0], step_weight[1], z_i, z_q, sign, step, continuous,
                                        base_weight)

                # Skip a host pilot's own write where the next anchor is due within 128
                # The interpolation of that gap writes the entry, or the anchor's fill where a
                # class 3 subcarrier takes the next anchor's place.
                withheld = (kind == 2 and not scattered and scattered_anchors and not upstream
                            and anchors and r - anchors[-1][0] < 128
                            and anchors[-1][0] < WINDOW_SIZE - 128
                            and self._takes_interpolation(symbol, r, not self.interpolate_every_symbol))
                if not withheld:
                    pilot_writes[r] = (updated, cycle, weight if early else None, continuous)
                if (scattered and scattered_anchors) or (kind == 2 and upstream):
                    anchors.append((r, updated))

            if point_low <= k < point_high:
                points.append(self._point_record(symbol, k, profile, z_i, z_q))
                if reached < WINDOW_SIZE:
                    raise ModelError("point in the part of a cut symbol that arrived")

        if write_sums:
            self.reach[symbol.parity] = max(reach, reached >> 1)
        symbol.update_landings = {}
        for r, (value, cycle, before, continuous) in pilot_writes.items():
            self._record_pilot_update(r, value, cycle, before, continuous)
            lane = r & 1 if self.lanes == 2 else symbol.parity
            symbol.update_landings.setdefault(lane, []).append(
                cycle + PILOT_WRITE_CYCLES + (self.lanes == 2 and r & 1))

        # Interpolate between anchors
        interpolated = {}
        landing = {}
        check_visits = not upstream and not self.interpolate_every_symbol
        for (start, w_start), (end, w_end) in zip(anchors, anchors[1:]):
            distance = end - start
            if distance < 2 or distance > 128:
                continue
            for q in range(start + 1, end):
                if self._takes_interpolation(symbol, q, check_visits):
                    interpolated[q] = (interpolate(w_start[0], w_end[0], distance, q - start),
                                       interpolate(w_start[1], w_end[1], distance, q - start))
            self._time_gap(symbol, start, end, base + end, 0, landing)

        # Fill beside class 3 and the window edges
        # Where the pattern position next to an anchor is of class 3 or outside the window,
        # the subcarriers up to 127 on that side take the anchor's coefficient. A symbol cut
        # short fills above an anchor only where it delivered the position 128 above it.
        if self.hold_edges and check_visits and anchors:
            bounded = [(-WINDOW_SIZE, None)] + anchors + [(2 * WINDOW_SIZE, None)]
            for (below, _), (r, w_anchor), (above, _) in zip(bounded, bounded[1:], bounded[2:]):
                filled = []
                if r - below > 128:
                    filled += range(max(0, r - 127), r)
                    self._time_gap(symbol, max(-1, r - 128), r, base + r, int(r < 128), landing)
                if above - r > 128 and (r + 128 < reached or reached == WINDOW_SIZE):
                    filled += range(r + 1, min(r + 128, WINDOW_SIZE))
                    if r + 128 < WINDOW_SIZE:
                        self._time_gap(symbol, r, r + 128, base + r + 128, 0, landing)
                for q in filled:
                    if self._takes_interpolation(symbol, q, check_visits):
                        interpolated[q] = w_anchor

        # Interpolation writes come after the pilot updates in hardware order
        for r, value in interpolated.items():
            if reached < WINDOW_SIZE:
                self.interpolation_landing[r] = (landing[r], coefficients[r])
            else:
                self.interpolation_landing.pop(r, None)
            self.overridden_landing.pop(r, None)
            coefficients[r] = value
        if reached < WINDOW_SIZE:
            return

        # Measure no phase from an empty downstream sum
        cpe_i, cpe_q = wrap(cpe_i, 26), wrap(cpe_q, 26)
        self.phase_held = cpe_i == 0 and cpe_q == 0 and not upstream
        if not self.phase_held:
            self.last_phase = cordic_angle(cpe_i, cpe_q)
            self._prepare_rotations(symbol.parity, upstream)

        if symbol.measured:
            self.records.extend(points)
            self.records.extend(self._summary_records(symbol, total, count))

    def _prepare_rotations(self, parity, upstream):
        """Form the phases for the next symbol of each parity from the phase just measured.

        With one lane a symbol measures its phase against its own parity's coefficients. The
        other parity's phase is the measured one, moved by the difference between the two
        parities' phase references. Each measurement gives a sample of that difference, the
        parities' last phases, which also holds one symbol's change of the common phase. The
        difference follows the samples with a gain of 1/16 and at most 4 a symbol, so that it
        takes neither a step of the common phase nor one measurement's noise.
        """
        phase = self.last_phase
        other = phase
        if self.lanes == 1:
            if upstream != self.history_upstream:
                self._clear_reference()
                self.history_upstream = upstream
            history = self.parity_phases
            history[parity] = phase
            if history[1 - parity] is not None:
                sample = wrap(history[1] - history[0], 16)
                error = wrap((sample << REFERENCE_FRACTION) - self.reference_difference, REFERENCE_BITS)
                error = clamp(error, -REFERENCE_LIMIT << REFERENCE_FRACTION, (REFERENCE_LIMIT << REFERENCE_FRACTION) - 1)
                self.reference_difference = wrap(self.reference_difference + (error >> REFERENCE_SHIFT),
                                                 REFERENCE_BITS)
            difference = self.reference_difference >> REFERENCE_FRACTION
            other = wrap(phase - difference if parity else phase + difference, 16)
        rotations = [None, None]
        rotations[parity] = (phase, cordic_cos_sin(phase))
        rotations[1 - parity] = (other, cordic_cos_sin(other))
        self.next_rotations = rotations

    def _clear_reference(self):
        """Start the parities' phase references anew, as after reset or COEF_INIT."""
        self.parity_phases = [None, None]
        self.reference_difference = 0

    def _record_pilot_update(self, r, value, cycle, before=None, continuous=False):
        """Write a pilot update of entry r, whose beat at cycle read it as before.

        Where the beat read r before a cut symbol's interpolation landed (before is given), the
        update stands: the lane keeps it as its latest update, and the estimator drops that
        interpolation write if it would land later. The lane's next update other than a
        continuous pilot's replaces it, so it must come late enough.
        """
        lane = r & 1 if self.lanes == 2 else 0
        if not continuous:
            guarded = self.guarded_landing.pop(lane, None)
            if guarded is not None and cycle + PILOT_WRITE_CYCLES < guarded:
                raise ModelError(f"pilot update of coefficient {r} replaces the lane's guard too early")
        if before is None:
            before = self.coefficients[r]
        else:
            earliest, latest = self.interpolation_landing.pop(r)[0]
            self.overridden_landing[r] = earliest
            self.guarded_landing[lane] = latest
        recent = [update for update in self.pilot_updates.get(r, [])
                  if cycle - update[0] <= PILOT_WRITE_CYCLES]
        self.pilot_updates[r] = recent + [(cycle, before, value)]
        self.coefficients[r] = value

    def _pilot_views(self, r, cycle):
        """Return the coefficients that a beat of entry r at cycle equalizes with, steps with
        and adds its step to, given the pilot updates of r still on their way to the table.

        An update lands PILOT_WRITE_CYCLES after its beat, one cycle later on the odd lane of
        two. A beat up to two cycles short of that is served the update with its read. A beat
        at least PILOT_STEP_FORWARD cycles after the update takes it for its step, and a later
        one adds its step to it.
        """
        landing = PILOT_WRITE_CYCLES + (self.lanes == 2 and r & 1)

        def after_updates_before(distance):
            for update_cycle, before, _ in self.pilot_updates[r]:
                if cycle - update_cycle < distance:
                    return before
            return self.coefficients[r]

        return (after_updates_before(landing - 2), after_updates_before(PILOT_STEP_FORWARD),
                self.coefficients[r])

    def _time_gap(self, symbol, start, end, closing_k, delay, landing):
        """Give each entry of a gap the edge at which its write lands.

        A gap is written from the bottom up, one subcarrier of each lane's parity a cycle
        from INTERPOLATION_WRITE_CYCLES after its closing anchor's beat (an edge gap one cycle
        later), and a continuous pilot takes no cycle. The figure holds for a gap that meets
        no other gap and no pilot update in its bank, which a case must keep to where a later
        beat reads the entry within the gap's writes. Each entry gets the earliest and the
        latest edge: an update of the symbol's own pilots on the lane's pilot update path in
        that time may hold each write for a cycle, and an upstream gap with its single write
        at the midpoint may instead go out on that path at MIDPOINT_WRITE_CYCLES. With two
        lanes the lower of two steps between anchors 4 apart may go out the same way, and the
        upper one is then the store's first write.

        With two lanes a waiting gap that the fill path neither writes nor takes next goes to
        the lane's second fill path, those of an earlier window first. That path has the same
        stages, steps a gap the same way and waits only for the pilot update's path in its
        bank, so a gap on it keeps these figures. The fill path waits for its writes as for
        another gap's, which these figures leave out. Whole symbols need no timing here: with
        two lanes their writes left at the last beat land at most 401 cycles after it, before
        the next symbol reads any entry from 800 up (specification, "Interpolation").
        """
        beat = symbol.beat_cycles[closing_k >> 1]
        closing = beat + INTERPOLATION_WRITE_CYCLES + delay
        for parity in ((symbol.parity,) if self.lanes == 1 else (0, 1)):
            steps = [q for q in range(start + 1, end) if q & 1 == parity
                     and self.subcarrier_map[symbol.window_base + q] >> 4 & 3 != 1]
            holds = sum(closing <= edge < closing + 2 * len(steps)
                        for edge in symbol.update_landings.get(parity, []))
            for n, q in enumerate(steps):
                landing[q] = (closing + n, closing + n + holds)
            if symbol.upstream and len(steps) == 1 and end - start in (2, 4) and steps[0] == (start + end) // 2:
                landing[steps[0]] = (beat + MIDPOINT_WRITE_CYCLES, closing + holds)
            if self.lanes == 2 and symbol.upstream and end - start == 4 and steps == [start + 1, start + 3]:
                landing[start + 1] = (beat + MIDPOINT_WRITE_CYCLES, closing + holds)
                landing[start + 3] = (closing, closing + 1 + holds)

    def _takes_interpolation(self, symbol, q, check_visits):
        if self.lanes == 1 and q & 1 != symbol.parity:
            return False
        if (not self.interpolate_continuous
                and self.subcarrier_map[symbol.window_base + q] >> 4 & 3 == 1):
            return False
        return not check_visits or (own_pilot_symbol(q, symbol.sweep_phase, self.sweep_lead_in)
                                    > symbol.sweep_symbol)

    def _point_record(self, symbol, k, profile, z_i, z_q):
        data = (3 << 60 | (symbol.number & 15) << 49 | profile << 45 | k << 32
                | (z_i & 0xFFFF) << 16 | z_q & 0xFFFF)
        return 1, data

    def _summary_records(self, symbol, total, count):
        parity = symbol.parity if self.lanes == 1 else 0
        first = (1 << 60 | int(symbol.locked) << 56 | parity << 55 | symbol.window << 54
                 | int(symbol.stale) << 53 | count << 40 | total & (1 << 40) - 1)
        c_field = symbol.c & 127 if symbol.locked else 0
        second = 2 << 60 | c_field << 32 | (symbol.phase & 0xFFFF) << 16 | symbol.number & 0xFFFF
        return [(0, first), (1, second)]

    def _detect_plc(self, symbol):
        start = symbol.plc_start
        if start + 8 > symbol.size:
            raise ModelError("PLC band outside the symbol")
        values = [(symbol.x_i[start + i], symbol.x_q[start + i]) for i in range(8)]
        if self.plc_previous is not None:
            flips = [int(a_i * b_i + a_q * b_q < 0)
                     for (a_i, a_q), (b_i, b_q) in zip(values, self.plc_previous)]
            self.plc_flips = (self.plc_flips + [flips])[-7:]
            if len(self.plc_flips) == 7:
                self.plc_score = sum(int(self.plc_flips[j - 1][i] == PLC_EXPECTED[j][i])
                                     for j in range(1, 8) for i in range(8))
                if (not self.locked and symbol.plc_enable
                        and self.plc_score >= self.registers[REG_PLC_THRESHOLD]):
                    self.lock_band = symbol.band_end
        self.plc_previous = values
