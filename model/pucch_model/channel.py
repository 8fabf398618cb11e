# ==============================================================================
# channel.py : test signals for the demodulator
# ==============================================================================

import cmath
import math
from dataclasses import dataclass, field

from .arith import sat, unsigned
from .combiner import DATA_SUBCARRIERS
from .dmrs import PILOT_SUBCARRIERS, pilot_signs

ANTENNAS = 4
SUBCARRIERS = 12
SUBCARRIER_SPACING = 30e3
HALF_SQRT2 = math.sqrt(0.5)


def complex_gaussian(rng, power=1.0):
    sigma = math.sqrt(power / 2)
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


@dataclass
class Channel:
    """Per-antenna taps (gain, delay) of a multipath channel, unit mean power."""

    paths: list = field(default_factory=list)

    @classmethod
    def rayleigh(cls, rng, delay=300e-9, second_power=0.2):
        """Independent Rayleigh fading per antenna with a weak delayed path."""
        paths = []
        for _ in range(ANTENNAS):
            paths.append([(complex_gaussian(rng, 1.0 - second_power), 0.0),
                          (complex_gaussian(rng, second_power), delay)])
        return cls(paths)

    @classmethod
    def flat(cls, gains):
        return cls([[(gain, 0.0)] for gain in gains])

    def response(self, subcarrier):
        """Gain of each antenna at an absolute subcarrier index."""
        frequency = subcarrier * SUBCARRIER_SPACING
        return [sum(gain * cmath.exp(-2j * math.pi * frequency * delay) for gain, delay in antenna)
                for antenna in self.paths]


@dataclass
class Interferer:
    """QPSK interferer with its own spatial signature."""

    signature: list
    amplitude: float

    @classmethod
    def random(cls, rng, amplitude):
        return cls([complex_gaussian(rng) for _ in range(ANTENNAS)], amplitude)


def qpsk(bits):
    """QPSK point of two bits, bit 0 on the positive axis (3GPP TS 38.211 section 5.1.3)."""
    return complex(1 - 2 * bits[0], 1 - 2 * bits[1]) * HALF_SQRT2


def quantize(value):
    return sat(round(value.real), 16), sat(round(value.imag), 16)


def pack_beat(samples):
    """RE beat of four antennas (Data formats, RE input)."""
    word = 0
    for a, (sample_i, sample_q) in enumerate(samples):
        word |= unsigned(sample_i, 16) << (32 * a) | unsigned(sample_q, 16) << (32 * a + 16)
    return word


@dataclass
class UserSignal:
    """Beats of a user's full stream and the bits it carries, in LLR order."""

    beats: list
    bits: list


def user_signal(descriptor, rng, channel, amplitude, noise_power=0.0, interferer=None):
    """RE stream of one user, received on four antennas and quantized to 16 bits.

    The channel has unit mean power per antenna, so amplitude^2 is the mean
    received signal power per antenna, and noise_power the white noise power per
    antenna and RE (both in LSB^2).
    """
    prb_count = descriptor.prb_count
    beats = []
    bits = {}
    for symbol in range(descriptor.symbol_count):
        signs = pilot_signs(descriptor.slot_num, descriptor.first_sym + symbol, descriptor.scr_id,
                            descriptor.start_prb, prb_count)
        for prb in range(prb_count):
            for subcarrier in range(SUBCARRIERS):
                if subcarrier in PILOT_SUBCARRIERS:
                    c_i, c_q = signs[4 * prb + PILOT_SUBCARRIERS.index(subcarrier)]
                    symbol_value = complex(c_i, c_q) * HALF_SQRT2
                else:
                    pair = (rng.getrandbits(1), rng.getrandbits(1))
                    bits[(symbol, prb, subcarrier)] = pair
                    symbol_value = qpsk(pair)
                gains = channel.response(SUBCARRIERS * (descriptor.start_prb + prb) + subcarrier)
                if interferer is not None:
                    interference = qpsk((rng.getrandbits(1), rng.getrandbits(1))) * interferer.amplitude
                samples = []
                for a in range(ANTENNAS):
                    value = amplitude * gains[a] * symbol_value
                    if noise_power > 0:
                        value += complex_gaussian(rng, noise_power)
                    if interferer is not None:
                        value += interferer.signature[a] * interference
                    samples.append(quantize(value))
                beats.append(pack_beat(samples))
    ordered = [bits[(symbol, prb, subcarrier)]
               for symbol in range(descriptor.symbol_count)
               for prb in range(prb_count)
               for subcarrier in DATA_SUBCARRIERS]
    return UserSignal(beats, ordered)


def stream_beats(streams):
    """(tlast, tdata) pairs of consecutive user streams."""
    beats = []
    for stream in streams:
        for index, tdata in enumerate(stream):
            beats.append((int(index == len(stream) - 1), tdata))
    return beats
