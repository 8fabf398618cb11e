# ==============================================================================
# signals.py : user streams and statistics for the model tests
# ==============================================================================

import cmath
import math
import random

from pucch_model.channel import Channel, user_signal
from pucch_model.config import Config
from pucch_model.demodulator import demodulate_user
from pucch_model.descriptor import Descriptor
from pucch_model.taps import residual_gains, taps_table

AMPLITUDE = 2048


def taps_config(taps, llr_scale=32):
    return Config(taps=taps, res_gain=residual_gains(taps), llr_scale=[llr_scale] * 16)


def designed_config(llr_scale=32):
    return taps_config(taps_table(), llr_scale)


def user(irc, two_sym, prb_count=16, index=0):
    return Descriptor(tag=index & 0xFF, start_prb=40, nprb_m1=prb_count - 1, two_sym=two_sym,
                      first_sym=2, slot_num=index % 40, scr_id=1000 + index, irc=irc)


def rayleigh_users(seed, count, snr_db, irc, two_sym, config, prb_count=16):
    """Results of users on independent Rayleigh channels; MRC and IRC see the same streams."""
    results = []
    for index in range(count):
        rng = random.Random(seed * 1000 + index)
        channel = Channel.rayleigh(rng)
        descriptor = user(irc, two_sym, prb_count, index)
        noise_power = AMPLITUDE * AMPLITUDE / 10 ** (snr_db / 10)
        signal = user_signal(descriptor, rng, channel, AMPLITUDE, noise_power)
        results.append((demodulate_user(descriptor, signal.beats, config), signal))
    return results


def flat_users(seed, count, gain_power, noise_power, irc, two_sym, config, prb_count=16):
    """Users on a flat channel of equal gain on every antenna and random phases."""
    results = []
    for index in range(count):
        rng = random.Random(seed * 1000 + index)
        gains = [math.sqrt(gain_power) * cmath.exp(2j * math.pi * rng.random()) for _ in range(4)]
        descriptor = user(irc, two_sym, prb_count, index)
        signal = user_signal(descriptor, rng, Channel.flat(gains), AMPLITUDE, noise_power)
        results.append((demodulate_user(descriptor, signal.beats, config), signal))
    return results


def mean_sinr_db(results):
    """Mean reported SINR over users in dB, from sinr_sum / (256 NPRB NSYM)."""
    values = []
    for result, _ in results:
        descriptor = result.descriptor
        values.append(result.sinr_sum / (256 * descriptor.prb_count * descriptor.symbol_count))
    return 10 * math.log10(sum(values) / len(values))


def mean_magnitude(results):
    magnitudes = [abs(llr) for result, _ in results for pair in result.llrs for llr in pair]
    return sum(magnitudes) / len(magnitudes)


def saturated_share(results):
    values = [llr for result, _ in results for pair in result.llrs for llr in pair]
    return sum(value in (127, -128) for value in values) / len(values)
