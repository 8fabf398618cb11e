# ==============================================================================
# test_solver.py : solver arithmetic against floating-point solves
# ==============================================================================

import numpy as np
import pytest

from pucch_model.solver import OFF_DIAGONAL, factor, solve_prb

# ------------------------------------------------------------------------------
# Tolerances of the Solver arithmetic section
# ------------------------------------------------------------------------------

BOUNDED_CONDITION = 2.0 ** 15


def weight_tolerance(condition):
    return 2.0 ** -12 + condition * 2.0 ** -13


def sinr_tolerance(reference, condition):
    return 1.0 / 256 + reference * (2.0 ** -11 + condition * 2.0 ** -14)


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def to_terms(matrix):
    terms = [int(round(matrix[i, i].real)) for i in range(4)]
    for i, j in OFF_DIAGONAL:
        terms += [int(round(matrix[j, i].real)), int(round(matrix[j, i].imag))]
    return [max(-2 ** 31, min(2 ** 31 - 1, term)) for term in terms]


def to_matrix(terms):
    matrix = np.diag(np.array(terms[:4], dtype=complex))
    for number, (i, j) in enumerate(OFF_DIAGONAL):
        value = terms[4 + 2 * number] + 1j * terms[5 + 2 * number]
        matrix[j, i] = value
        matrix[i, j] = np.conj(value)
    return matrix


def channel(rng, amplitude):
    values = amplitude * (rng.normal(size=4) + 1j * rng.normal(size=4))
    return [(int(np.clip(round(v.real), -32768, 32767)), int(np.clip(round(v.imag), -32768, 32767)))
            for v in values]


def effective_matrix(terms, pivot_floor):
    """Matrix actually inverted: every clamp adds its raise to that diagonal."""
    fact = factor(terms, pivot_floor)
    return to_matrix(terms) + np.diag(np.array(fact["raised"], dtype=float)) * 2.0 ** fact["exponent"]


def check(terms, hbar, pivot_floor=16, two_sym=True):
    result = solve_prb(terms, hbar, two_sym, pivot_floor)
    matrix = effective_matrix(terms, pivot_floor)
    condition = np.linalg.cond(matrix)

    # No bound holds for a clamped factor or above the bounded condition
    if result["clamped"] or condition >= BOUNDED_CONDITION:
        return result

    for symbol in range(2 if two_sym else 1):
        vector = np.array([complex(*h) for h in hbar[symbol]])
        reference = np.linalg.solve(matrix, vector)
        weights = np.array([complex(*w) for w in result["weights"][symbol]])
        weights = weights * 2.0 ** (8 - result["shift"][symbol])
        if np.abs(reference).max() * 2 ** 8 < 2 ** 23 and np.abs(reference).max() > 2.0 ** -40:
            error = np.linalg.norm(weights - reference) / np.linalg.norm(reference)
            assert error <= weight_tolerance(condition), (error, condition)
        sinr = (vector.conj() @ reference).real * 2 / 16
        if sinr < 255:
            assert abs(result["sinr"][symbol] / 256 - sinr) <= sinr_tolerance(sinr, condition)
        else:
            assert result["sinr"][symbol] >= int(254 * 256)
    return result


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_white_noise(seed):
    rng = np.random.default_rng(seed)
    for _ in range(40):
        power = 2.0 ** rng.uniform(4, 27)
        noise = rng.normal(size=(4, 16)) + 1j * rng.normal(size=(4, 16))
        terms = to_terms(power * noise @ noise.conj().T / 16)
        check(terms, [channel(rng, np.sqrt(power) * 10 ** rng.uniform(-1, 1.2)) for _ in range(2)], 1)


@pytest.mark.parametrize("seed", range(6))
def test_interferer(seed):
    rng = np.random.default_rng(100 + seed)
    for _ in range(40):
        power = 2.0 ** rng.uniform(6, 22)
        noise = rng.normal(size=(4, 16)) + 1j * rng.normal(size=(4, 16))
        source = rng.normal(size=4) + 1j * rng.normal(size=4)
        ratio = 10 ** rng.uniform(0, 3.5)
        terms = to_terms(power * (noise @ noise.conj().T / 16 + ratio * np.outer(source, source.conj())))
        if np.linalg.eigvalsh(to_matrix(terms)).min() <= 0:
            continue
        check(terms, [channel(rng, np.sqrt(power) * 10 ** rng.uniform(-1, 1)) for _ in range(2)], 1)


@pytest.mark.parametrize("seed", range(4))
def test_strong_interferers(seed):
    rng = np.random.default_rng(200 + seed)
    bounded = 0
    for _ in range(60):
        power = 2.0 ** rng.uniform(4, 24)
        noise = rng.normal(size=(4, 16)) + 1j * rng.normal(size=(4, 16))
        matrix = noise @ noise.conj().T / 16
        for _ in range(2):
            source = rng.normal(size=4) + 1j * rng.normal(size=4)
            matrix = matrix + 10 ** rng.uniform(2, 4) * np.outer(source, source.conj())
        terms = to_terms(power * matrix)
        if np.linalg.eigvalsh(to_matrix(terms)).min() <= 0:
            continue
        result = check(terms, [channel(rng, np.sqrt(power) * 10 ** rng.uniform(-1, 1.2)) for _ in range(2)], 1)
        bounded += not result["clamped"] and np.linalg.cond(effective_matrix(terms, 1)) < BOUNDED_CONDITION
    assert bounded >= 15


def test_diagonal_matches_division():
    terms = [100000, 120000, 90000, 110000] + [0] * 12
    hbar = [[(1000, -2000), (3000, 500), (-700, 800), (1500, 1500)], [(5, 7), (-9, 3), (0, 0), (1, -1)]]
    result = check(terms, hbar)
    assert not result["clamped"]


def test_rank_one_is_clamped():
    rng = np.random.default_rng(7)
    source = rng.normal(size=4) + 1j * rng.normal(size=4)
    terms = to_terms(2.0 ** 20 * np.outer(source, source.conj()))
    result = check(terms, [channel(rng, 300) for _ in range(2)], 16)
    assert result["clamped"]


def test_identical_antennas_and_saturation():
    terms = [2 ** 31 - 1] * 4 + [2 ** 31 - 1, 0] * 6
    result = check(terms, [[(20000, -3000)] * 4] * 2, 16)
    assert result["clamped"]


def test_floor_above_every_pivot():
    rng = np.random.default_rng(8)
    noise = rng.normal(size=(4, 16)) + 1j * rng.normal(size=(4, 16))
    terms = to_terms(2.0 ** 16 * noise @ noise.conj().T / 16)
    result = check(terms, [channel(rng, 200) for _ in range(2)], 2 ** 18 - 1)
    assert result["clamped"]


def test_zero_inputs():
    result = solve_prb([0] * 16, [[(0, 0)] * 4] * 2, True, 16)
    assert result["weights"] == [[(0, 0)] * 4] * 2
    assert result["sinr"] == [0, 0]
    assert result["clamped"]


def test_one_symbol_zeroes_symbol_one():
    terms = [50000] * 4 + [0] * 12
    result = solve_prb(terms, [[(100, 200)] * 4, [(300, 400)] * 4], False, 16)
    assert result["weights"][1] == [(0, 0)] * 4
    assert result["shift"][1] == 0 and result["sinr"][1] == 0
    assert result["weights"][0] != [(0, 0)] * 4


def test_tolerance_rejects_a_wrong_solution():
    terms = [100000, 120000, 90000, 110000] + [0] * 12
    hbar = [[(1000, -2000), (3000, 500), (-700, 800), (1500, 1500)]] * 2
    matrix = to_matrix(terms)
    vector = np.array([complex(*h) for h in hbar[0]])
    reference = np.linalg.solve(matrix, vector)
    wrong = reference * (1 + 2 * weight_tolerance(1.0))
    assert np.linalg.norm(wrong - reference) / np.linalg.norm(reference) > weight_tolerance(1.0)
