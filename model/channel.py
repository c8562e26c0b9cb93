# MER analyzer stimulus channel

import numpy as np

from mer_model import PILOT_SIGNS, PROFILES, preamble_bit

ECHO_DELAY = 0.5e-6
ECHO_LEVEL_DB = -25.0
PILOT_AMPLITUDE = 2.0
FULL_SCALE = 2048


def constellation(profile):
    levels_i, levels_q, corner, _, _ = PROFILES[profile]
    bound = levels_i // 2 - corner
    points = []
    for i in range(-(levels_i // 2), levels_i // 2):
        for q in range(-(levels_q // 2), levels_q // 2) if levels_q > 1 else [None]:
            if q is None:
                points.append(complex(2 * i + 1, 0))
                continue
            magnitude_i = i if i >= 0 else -i - 1
            magnitude_q = q if q >= 0 else -q - 1
            if corner and magnitude_i >= bound and magnitude_q >= bound:
                continue
            points.append(complex(2 * i + 1, 2 * q + 1))
    points = np.array(points)
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


CONSTELLATIONS = {profile: constellation(profile) for profile in PROFILES}
PLC_POINTS = CONSTELLATIONS[4]


def quantize(values):
    scaled = np.floor(np.stack([values.real, values.imag]) * FULL_SCALE + 0.5)
    scaled = np.clip(scaled, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return scaled[0], scaled[1]


class Channel:
    def __init__(self, seed, size=4096, gain=0.25, echo=False, mer_db=45.0, phase=0.05,
                 phase_step=0.004, phase_jitter=0.001, spacing=50e3):
        self.random = np.random.default_rng(seed)
        self.size = size
        self.gain = gain
        self.spacing = spacing
        self.index = np.arange(size)
        self.response = np.full(size, gain, dtype=complex)
        if echo:
            ripple = np.exp(-2j * np.pi * self.index * spacing * ECHO_DELAY)
            self.response *= 1 + 10 ** (ECHO_LEVEL_DB / 20) * ripple
        self.noise_rms = gain * 10 ** (-mer_db / 20)
        self.phase = phase
        self.phase_step = phase_step
        self.phase_jitter = phase_jitter
        self.signs = np.array(PILOT_SIGNS[:size], dtype=float)

    def set_echo(self, start, delay, level_db, phase=0.0):
        """Give the subcarriers from start on an echo of their own."""
        ripple = np.exp(1j * phase - 2j * np.pi * self.index[start:] * self.spacing * delay)
        self.response[start:] = self.gain * (1 + 10 ** (level_db / 20) * ripple)

    def transmit(self, subcarrier_map, scattered_phase=None, plc_start=None, preamble_symbol=None):
        """Return the transmitted values of one symbol at unit average data power."""
        entries = np.frombuffer(bytes(subcarrier_map[:self.size]), dtype=np.uint8)
        kinds = entries >> 4 & 3
        profiles = entries & 15
        values = np.zeros(self.size, dtype=complex)

        # Draw data points
        for profile, points in CONSTELLATIONS.items():
            where = np.nonzero((kinds == 0) & (profiles == profile))[0]
            if len(where):
                values[where] = points[self.random.integers(0, len(points), len(where))]

        # Fill the PLC band
        if plc_start is not None:
            band = plc_start + np.arange(8)
            if preamble_symbol is None:
                values[band] = PLC_POINTS[self.random.integers(0, len(PLC_POINTS), 8)]
            else:
                bits = np.array([preamble_bit(preamble_symbol, i) for i in range(8)])
                values[band] = PILOT_AMPLITUDE * (1 - 2 * bits)

        # Place the pilots, scattered ones over any class
        pilots = (kinds == 1) | (kinds == 2)
        if scattered_phase is not None:
            pilots |= (self.index - scattered_phase) % 128 == 0
        values[pilots] = PILOT_AMPLITUDE * self.signs[pilots]
        return values

    def receive(self, values):
        """Pass one symbol through the channel and return 12-bit I and Q."""
        noise = self.random.normal(size=(2, self.size)) * self.noise_rms / np.sqrt(2)
        received = values * self.response * np.exp(1j * self.phase) + noise[0] + 1j * noise[1]
        self.phase += self.phase_step + self.phase_jitter * self.random.normal()
        return quantize(received)

    def symbol(self, subcarrier_map, **options):
        return self.receive(self.transmit(subcarrier_map, **options))


def symbol_beats(x_i, x_q, idle):
    """Pack one symbol as (idle, tuser, tdata) beats, the idle cycles before the first beat."""
    beats = []
    for k in range(0, len(x_i), 2):
        tdata = (int(x_i[k]) & 0xFFF | (int(x_q[k]) & 0xFFF) << 12
                 | (int(x_i[k + 1]) & 0xFFF) << 24 | (int(x_q[k + 1]) & 0xFFF) << 36)
        tuser = k | (1 << 13 if k == 0 else 0)
        beats.append((idle if k == 0 else 0, tuser, tdata))
    return beats
