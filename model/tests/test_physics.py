# ==============================================================================
# test_physics.py : SINR, LLR and corner-case behaviour of the model
# ==============================================================================

import math
import random

import numpy
import pytest

from gen_cases import stress_config
from pucch_model.channel import Channel, Interferer, user_signal
from pucch_model.demodulator import demodulate_user
from signals import (AMPLITUDE, designed_config, flat_users, mean_magnitude, mean_sinr_db,
                     rayleigh_users, saturated_share, user)

SINR_TOLERANCE_DB = 1.0
ONE_SYMBOL_TOLERANCE_DB = 1.5


def power_db(ratio):
    return 10 * math.log10(ratio)


# ------------------------------------------------------------------------------
# MRC against IRC under white noise
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("two_sym, tolerance", [(1, SINR_TOLERANCE_DB), (0, ONE_SYMBOL_TOLERANCE_DB)])
def test_white_noise_mrc_and_irc_agree(two_sym, tolerance):
    # The IRC matrix of one symbol rests on four pilots, and the inverse of so few
    # samples reads high, hence the wider tolerance.
    config = designed_config(llr_scale=32)
    mrc = rayleigh_users(8, 12, 0.0, 0, two_sym, config)
    irc = rayleigh_users(8, 12, 0.0, 1, two_sym, config)
    assert saturated_share(mrc) < 0.01
    sinr_gap = mean_sinr_db(irc) - mean_sinr_db(mrc)
    llr_gap = power_db(mean_magnitude(irc) / mean_magnitude(mrc))
    assert abs(sinr_gap) <= tolerance, f"SINR IRC - MRC = {sinr_gap:.2f} dB"
    assert abs(llr_gap) <= tolerance, f"mean |LLR| IRC / MRC = {llr_gap:.2f} dB"


# ------------------------------------------------------------------------------
# Reported SINR against the true post-combining SINR
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("irc", [0, 1])
def test_sinr_of_known_channel(irc):
    # |h|^2 summed over the antennas is 20 sigma^2, so the combined SINR is 13 dB.
    noise_power = AMPLITUDE * AMPLITUDE / 5.0
    results = flat_users(4, 16, 1.0, noise_power, irc, 1, designed_config())
    true_db = power_db(4 * AMPLITUDE * AMPLITUDE / noise_power)
    assert abs(true_db - 13.01) < 0.01
    error = mean_sinr_db(results) - true_db
    assert abs(error) <= SINR_TOLERANCE_DB, f"reported SINR off by {error:.2f} dB"


# ------------------------------------------------------------------------------
# Degenerate and saturated covariance
# ------------------------------------------------------------------------------

def check_llrs(result):
    assert len(result.llrs) == 8 * result.descriptor.prb_count * result.descriptor.symbol_count
    for pair in result.llrs:
        for llr in pair:
            assert isinstance(llr, int) and -128 <= llr <= 127


@pytest.mark.parametrize("irc", [0, 1])
def test_noiseless_identical_antennas(irc):
    # Pilot REs u x (cI + j cQ) with an integer u are exact, so every estimate equals u.
    gain = complex(1200, -700) * math.sqrt(2) / AMPLITUDE
    descriptor = user(irc, 1, prb_count=2)
    signal = user_signal(descriptor, random.Random(3), Channel.flat([gain] * 4), AMPLITUDE)
    result = demodulate_user(descriptor, signal.beats, designed_config())
    assert all(nf == 0 for prb in result.prbs for nf in prb["nf"])
    assert result.clamped
    assert result.report() >> 14 & 1
    check_llrs(result)


def test_full_scale_interferer():
    rng = random.Random(5)
    interferer = Interferer([complex(math.cos(0.25 * math.pi * a), math.sin(0.25 * math.pi * a))
                             for a in range(4)], 60000.0)
    config = stress_config()
    saturated = False
    for irc in (1, 0):
        descriptor = user(irc, 1, prb_count=4)
        signal = user_signal(descriptor, rng, Channel.rayleigh(rng), 1024, 1024 * 1024 / 100,
                             interferer)
        result = demodulate_user(descriptor, signal.beats, config)
        check_llrs(result)
        if irc:
            limits = (-(1 << 31), (1 << 31) - 1)
            saturated = any(term in limits for prb in result.prbs for term in prb["matrix"])
            assert result.clamped
    assert saturated


# ------------------------------------------------------------------------------
# LLR sign
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("irc, two_sym", [(0, 0), (0, 1), (1, 0), (1, 1)])
def test_hard_decisions_at_high_snr(irc, two_sym):
    results = rayleigh_users(11, 4, 25.0, irc, two_sym, designed_config(llr_scale=4))
    for result, signal in results:
        decisions = [(int(llr0 <= 0), int(llr1 <= 0)) for llr0, llr1 in result.llrs]
        errors = numpy.sum(numpy.array(decisions) != numpy.array(signal.bits))
        assert errors == 0
