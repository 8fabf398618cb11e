#!/usr/bin/env python3
# ==============================================================================
# solver_vectors.py : solver unit test vectors from the model
# ==============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model.solver import PIVOT_MAX, rsqrt  # noqa: E402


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["rsqrt"])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rows = rsqrt_vectors(arguments.count, arguments.seed)
    arguments.output.write_text("\n".join(rows) + "\n")
    print(len(rows))


if __name__ == "__main__":
    main()
