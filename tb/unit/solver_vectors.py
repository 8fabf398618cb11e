#!/usr/bin/env python3
# ==============================================================================
# solver_vectors.py : solver unit test vectors from the model
# ==============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model.solver import OFF_DIAGONAL, PIVOT_MAX, rsqrt, solve_prb  # noqa: E402


def rsqrt_vectors(count, seed):
    """Pivot, floor and the expected mantissa, shift and clamp of the pivot unit."""
    rng = random.Random(seed)
    pivots = list(range(-4, 300)) + [PIVOT_MAX - n for n in range(8)]
    pivots += [1 << n for n in range(17)] + [(1 << n) - 1 for n in range(1, 18)]
    pivots += [rng.randrange(-(1 << 17), 1 << 17) for _ in range(count)]
    floors = [0, 1, 16, 1000, PIVOT_MAX, (1 << 18) - 1]
    rows = []
    for number, pivot in enumerate(pivots):
        floor = floors[number % len(floors)] if number % 3 == 0 else 16
        limit = max(1, min(floor, PIVOT_MAX))
        clamped = pivot <= limit
        mantissa, shift = rsqrt(limit if clamped else pivot)
        rows.append(f"{pivot & 0x3ffff:05x} {floor:05x} {mantissa:05x} {shift:x} {int(clamped)}")
    return rows


def clip(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, int(round(value))))


def covariance_terms(matrix):
    """Covariance order of the specification: diagonal, then Re and Im of R01 to R23."""
    terms = [clip(matrix[a][a].real, 32) for a in range(4)]
    for i, j in OFF_DIAGONAL:
        terms += [clip(matrix[j][i].real, 32), clip(matrix[j][i].imag, 32)]
    return terms


def random_channel(rng, amplitude):
    return [(clip(rng.gauss(0, amplitude), 16), clip(rng.gauss(0, amplitude), 16)) for _ in range(4)]


def loaded_matrix(rng, noise, interferers, power):
    """Noise on the diagonal plus rank-one interferers of the given power."""
    matrix = [[complex(noise if a == b else 0) for b in range(4)] for a in range(4)]
    for _ in range(interferers):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        for a in range(4):
            for b in range(4):
                matrix[a][b] += power * vector[a] * vector[b].conjugate()
    return matrix


def solver_case(rng, kind):
    """Covariance terms, channel vectors, symbols and floor of one PRB."""
    floor = 16
    two_sym = rng.random() < 0.8
    amplitude = 2 ** rng.uniform(4, 15)
    hbar = [random_channel(rng, amplitude), random_channel(rng, amplitude)]
    if kind == "white":
        noise = 2 ** rng.uniform(4, 30)
        terms = covariance_terms(loaded_matrix(rng, noise / 2, 8, noise / 16))
    elif kind == "interferer":
        noise = 2 ** rng.uniform(4, 24)
        terms = covariance_terms(loaded_matrix(rng, noise, rng.randint(1, 3), noise * 2 ** rng.uniform(2, 12)))
    elif kind == "ill":
        noise = 2 ** rng.uniform(0, 10)
        terms = covariance_terms(loaded_matrix(rng, noise, 3, noise * 2 ** rng.uniform(10, 20)))
    elif kind == "clamped":
        terms = covariance_terms(loaded_matrix(rng, 2 ** rng.uniform(0, 8), rng.randint(0, 4), 2 ** rng.uniform(0, 8)))
        floor = rng.choice([1000, 20000, PIVOT_MAX, (1 << 18) - 1, rng.randrange(1 << 18)])
    elif kind == "zero":
        terms = [0] * 16 if rng.random() < 0.7 else covariance_terms(loaded_matrix(rng, 2 ** 10, 0, 0))
        if rng.random() < 0.5:
            hbar = [[(0, 0)] * 4, [(0, 0)] * 4]
        floor = rng.choice([0, 1, 16])
    elif kind == "one":
        two_sym = False
        terms = covariance_terms(loaded_matrix(rng, 2 ** rng.uniform(4, 30), rng.randint(0, 2), 2 ** rng.uniform(4, 20)))
    elif kind == "saturated":
        terms = covariance_terms(loaded_matrix(rng, 2 ** rng.uniform(20, 31), rng.randint(1, 3), 2 ** rng.uniform(28, 33)))
        hbar = [[(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(4)] for _ in range(2)]
    else:
        terms = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(16)]
        hbar = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)] for _ in range(2)]
        floor = rng.randrange(1 << 18)
    return terms, hbar, two_sym, floor


def solver_vectors(count, seed):
    """One PRB per row: floor, symbols, 16 terms, 8 channel words; then weights, shifts, SINRs, clamp."""
    rng = random.Random(seed)
    kinds = ["white", "interferer", "ill", "clamped", "zero", "one", "saturated", "raw"]
    rows = []
    for number in range(count):
        terms, hbar, two_sym, floor = solver_case(rng, kinds[number % len(kinds)])
        result = solve_prb(terms, hbar, two_sym, floor)
        words = [f"{floor:05x}", f"{int(two_sym)}"]
        words += [f"{term & 0xffffffff:08x}" for term in terms]
        words += [f"{((q & 0xffff) << 16) | (i & 0xffff):08x}" for symbol in hbar for i, q in symbol]
        words += [f"{((q & 0xffff) << 16) | (i & 0xffff):08x}" for symbol in result["weights"] for i, q in symbol]
        words += [f"{shift:02x}" for shift in result["shift"]]
        words += [f"{sinr:04x}" for sinr in result["sinr"]]
        words += [f"{int(result['clamped'])}"]
        rows.append(" ".join(words))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["rsqrt", "solver"])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.unit == "rsqrt":
        rows = rsqrt_vectors(arguments.count or 20000, arguments.seed)
    else:
        rows = solver_vectors(arguments.count or 400, arguments.seed)
    arguments.output.write_text("\n".join(rows) + "\n")
    print(len(rows))


if __name__ == "__main__":
    main()
