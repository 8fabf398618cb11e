# ==============================================================================
# test_irc_loading.py : IRC diagonal loading under white noise
# ==============================================================================

import cmath
import math
import random

import pytest

from pucch_model.channel import Channel, user_signal
from pucch_model.demodulator import demodulate_user
from signals import AMPLITUDE, designed_config, taps_config, user

USERS = 150
DIAGONAL_TOLERANCE = 0.05

# The inverse of a covariance from eight pilots reads high, so IRC LLRs sit 1
# to 2 dB above MRC even with the right loading. The bound is that of the
# two-symbol white-noise test in test_physics.py, there written as 10 log10 of
# the magnitude ratio.
LLR_TOLERANCE_DB = 2.0


# Loaded diagonal in units of sigma^2 = sigma_H^2 / 16, the noise of one
# least-squares estimate (N0 / 2) on the covariance scale
def noise_unit(noise_power):
    return noise_power / 2 / 16


def flat_channel(rng):
    return Channel.flat([cmath.exp(2j * math.pi * rng.random()) for _ in range(4)])


def mean_diagonal(results):
    terms = [term for result in results for prb in result.prbs for term in prb["matrix"][:4]]
    return sum(terms) / len(terms)


def mean_magnitude(results):
    values = [abs(llr) for result in results for pair in result.llrs for llr in pair]
    return sum(values) / len(values)


def saturated_share(results):
    values = [llr for result in results for pair in result.llrs for llr in pair]
    return sum(value in (127, -128) for value in values) / len(values)


def check_loading(mrc, irc, noise_power):
    diagonal = mean_diagonal(irc) / noise_unit(noise_power)
    mrc_diagonal = mean_diagonal(mrc) / noise_unit(noise_power)
    llr_gap = 20 * math.log10(mean_magnitude(irc) / mean_magnitude(mrc))
    print(f"IRC diagonal {diagonal:.3f}, MRC diagonal {mrc_diagonal:.3f} sigma^2, "
          f"|LLR| IRC / MRC {llr_gap:+.2f} dB")
    assert saturated_share(mrc) < 0.01 and saturated_share(irc) < 0.01
    assert abs(mrc_diagonal - 2.0) <= 2.0 * DIAGONAL_TOLERANCE, "MRC reference off"
    assert abs(diagonal - 2.0) <= 2.0 * DIAGONAL_TOLERANCE, f"IRC diagonal {diagonal:.3f} sigma^2"
    assert abs(llr_gap) <= LLR_TOLERANCE_DB, f"|LLR| IRC / MRC {llr_gap:+.2f} dB"


# ------------------------------------------------------------------------------
# One-PRB user: its four pilots use the edge taps
# ------------------------------------------------------------------------------

def test_one_prb_user():
    # SNR of the estimates about 13.5 dB, which falls in bins 3 to 5
    noise_power = AMPLITUDE * AMPLITUDE / 22.6
    config = designed_config(llr_scale=8)
    results = {0: [], 1: []}
    for index in range(USERS):
        for irc in (0, 1):
            rng = random.Random(7000 + index)
            descriptor = user(irc, 1, prb_count=1, index=index)
            signal = user_signal(descriptor, rng, flat_channel(rng), AMPLITUDE, noise_power)
            results[irc].append(demodulate_user(descriptor, signal.beats, config))
    check_loading(results[0], results[1], noise_power)


# ------------------------------------------------------------------------------
# Two symbols in bins of different residual gain
# ------------------------------------------------------------------------------

# Bins 0 to 3 average three pilots (g = 2/3 inside, 1/2 at the edges); bins 4 to
# 7 smooth lightly (g = 0.100 inside). Every row sums to one, so a flat channel
# leaves only noise in the residuals.
LIGHT = 1058
AVERAGE = 2731


def mixed_taps():
    table = []
    for snr_bin in range(8):
        side = AVERAGE if snr_bin < 4 else LIGHT
        edge = 4096 if snr_bin < 4 else LIGHT
        table.extend([(side, 8192 - 2 * side, side), (0, 8192 - edge, edge), (edge, 8192 - edge, 0),
                      (side, 8192 - 2 * side, side)])
    return table


def test_symbols_in_different_bins():
    # Symbol 0 sees the channel 16 dB above the noise (bins 4 to 7), symbol 1
    # 3 dB above it (bins 0 to 3), with the same white noise
    noise_power = AMPLITUDE * AMPLITUDE / 4
    strong = AMPLITUDE * math.sqrt(10)
    weak = AMPLITUDE * math.sqrt(0.5)
    config = taps_config(mixed_taps(), llr_scale=2)
    results = {0: [], 1: []}
    for index in range(USERS // 3):
        for irc in (0, 1):
            descriptor = user(irc, 1, prb_count=8, index=index)
            halves = []
            for symbol, amplitude in enumerate((strong, weak)):
                rng = random.Random(9000 + 2 * index + symbol)
                signal = user_signal(descriptor, rng, flat_channel(random.Random(index)), amplitude,
                                     noise_power)
                half = len(signal.beats) // 2
                halves.append(signal.beats[:half] if symbol == 0 else signal.beats[half:])
            result = demodulate_user(descriptor, halves[0] + halves[1], config)
            for prb in result.prbs:
                assert prb["bins"][0] >= 4 and prb["bins"][1] < 4, f"bins {prb['bins']}"
            results[irc].append(result)
    check_loading(results[0], results[1], noise_power)


# ------------------------------------------------------------------------------
# Edge rows whose outer tap meets a missing neighbour
# ------------------------------------------------------------------------------

# Every row averages three pilots, the edge rows included, although t0 of an
# edge-1 row and t2 of an edge-2 row multiply a missing neighbour. A one-PRB,
# one-symbol user has pilots of edge classes 1, 3, 3 and 2, so G is 2.444 and
# the normalized diagonal is sigma^2. A gain formula that counts the missing
# tap gives 2.667 and 0.917 sigma^2.
THIRD = 2731
NORMALIZED_TOLERANCE = 0.03


def test_edge_rows_with_outer_tap():
    noise_power = AMPLITUDE * AMPLITUDE
    config = taps_config([(THIRD, THIRD, THIRD)] * 32)
    normalized = []
    for index in range(12 * USERS):
        rng = random.Random(11000 + index)
        descriptor = user(1, 0, prb_count=1, index=index)
        signal = user_signal(descriptor, rng, Channel.flat([0, 0, 0, 0]), AMPLITUDE, noise_power)
        for prb in demodulate_user(descriptor, signal.beats, config).prbs:
            normalized.extend(term - prb["nf_prb"] for term in prb["matrix"][:4])
    diagonal = sum(normalized) / len(normalized) / noise_unit(noise_power)
    print(f"normalized diagonal {diagonal:.3f} sigma^2")
    assert abs(diagonal - 1.0) <= NORMALIZED_TOLERANCE, f"normalized diagonal {diagonal:.3f} sigma^2"
