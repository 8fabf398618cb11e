#!/usr/bin/env python3
# ==============================================================================
# smoother_vectors.py : estimates, taps and expected residuals for smoother_tb
# ==============================================================================

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model import config, estimate, smoother, taps  # noqa: E402
from pucch_model.arith import unsigned  # noqa: E402

TAP_LIMIT = 1 << 14


# ------------------------------------------------------------------------------
# Taps tables
# ------------------------------------------------------------------------------

def random_table(generator):
    return [tuple(generator.randint(-TAP_LIMIT, TAP_LIMIT - 1) for _ in range(3)) for _ in range(32)]


def extreme_table(generator):
    choices = (-TAP_LIMIT, TAP_LIMIT - 1, 0, 1 << 13, -(1 << 13))
    return [tuple(generator.choice(choices) for _ in range(3)) for _ in range(32)]


# ------------------------------------------------------------------------------
# Estimates of one user and symbol
# ------------------------------------------------------------------------------

def pilot_signs(generator, count):
    return [(generator.choice((1, -1)), generator.choice((1, -1))) for _ in range(count)]


def channel_estimates(generator, pilots, snr_db):
    # Smooth channel per antenna, received through the model's LS estimate
    amplitude = generator.uniform(2000.0, 30000.0)
    noise = amplitude / math.sqrt(2.0) * 10.0 ** (-snr_db / 20.0)
    estimates = []
    phases = [generator.uniform(0.0, 2.0 * math.pi) for _ in range(4)]
    slopes = [generator.uniform(-0.3, 0.3) for _ in range(4)]
    signs = pilot_signs(generator, pilots)
    for i in range(pilots):
        pilot = []
        for a in range(4):
            h = amplitude / math.sqrt(2.0) * cmath.exp(1j * (phases[a] + slopes[a] * i))
            c = complex(*signs[i]) / math.sqrt(2.0)
            y = h * c + complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
            received = tuple(max(-32768, min(32767, int(round(part)))) for part in (y.real, y.imag))
            pilot.append(estimate.least_squares(received, signs[i]))
        estimates.append(pilot)
    return estimates


def full_scale_estimates(generator, pilots):
    signs = pilot_signs(generator, pilots)
    estimates = []
    for i in range(pilots):
        pilot = []
        for _ in range(4):
            received = (generator.choice((-32768, 32767, generator.randint(-32768, 32767))),
                        generator.choice((-32768, 32767, generator.randint(-32768, 32767))))
            pilot.append(estimate.least_squares(received, signs[i]))
        estimates.append(pilot)
    return estimates


def user_symbol(generator, kind, prb_count):
    pilots = 4 * prb_count
    if kind == "zero":
        estimates = [[(0, 0)] * 4 for _ in range(pilots)]
    elif kind == "full":
        estimates = full_scale_estimates(generator, pilots)
    else:
        estimates = channel_estimates(generator, pilots, generator.uniform(-5.0, 30.0))
    noise = []
    bins = []
    for p in range(prb_count):
        prb = estimates[4 * p:4 * p + 4]
        nf = estimate.noise_figure(prb)
        noise.append(nf)
        bins.append(estimate.snr_bin(prb, nf))
    if kind == "bins":
        bins = [generator.randint(0, 7) for _ in range(prb_count)]
    return estimates, noise, bins


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

def pack_estimates(prb):
    word = 0
    for k in range(4):
        for a in range(4):
            h_i, h_q = prb[k][a]
            word |= (unsigned(h_i, 16) | unsigned(h_q, 16) << 16) << (32 * (4 * k + a))
    return word


def pack_residuals(prb):
    word = 0
    for k in range(4):
        for a in range(4):
            r_i, r_q = prb[k][a]
            word |= (unsigned(r_i, 17) | unsigned(r_q, 17) << 17) << (34 * (4 * k + a))
    return word


def pack_channel(vector):
    word = 0
    for a, (h_i, h_q) in enumerate(vector):
        word |= (unsigned(h_i, 16) | unsigned(h_q, 16) << 16) << (32 * a)
    return word


def segment(generator, table, user_count, state, burst=False):
    est_lines = []
    res_lines = []
    for _ in range(user_count):
        prb_count = 16 if burst else generator.choice((1, 1, 2, 3, 4, 5, 8, 12, 16))
        two_sym = generator.randint(0, 1)
        irc = generator.randint(0, 1)
        kind = generator.choice(("channel", "channel", "bins", "bins", "full", "zero"))
        seq = state["seq"]
        slot = state["slot"]
        state["seq"] = (seq + 1) % 4
        state["slot"] ^= 1
        for sym in range(1 + two_sym):
            estimates, noise, bins = user_symbol(generator, kind, prb_count)
            smoothed, residuals = smoother.smooth(estimates, bins, table)
            for p in range(prb_count):
                last = int(p == prb_count - 1)
                fields = f"{seq} {slot} {p} {sym} {last} {two_sym} {irc} {noise[p]:08x} {bins[p]}"
                est_lines.append(f"E {fields} {pack_estimates(estimates[4 * p:4 * p + 4]):0128x}")
                residual = pack_residuals(residuals[4 * p:4 * p + 4])
                channel = pack_channel(smoother.channel_vector(smoothed, p))
                res_lines.append(f"R {fields} {residual:0136x} {channel:032x}")
    rows = list(range(32))
    generator.shuffle(rows)
    tap_lines = [f"T {row} {config.taps_word(table[row]):012x}" for row in rows]
    header = f"S {len(tap_lines)} {len(est_lines)} {len(res_lines)} {int(burst)}"
    return [header] + tap_lines + est_lines + res_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--users", type=int, default=40, help="users per taps table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    state = {"seq": 0, "slot": 0}
    tables = [random_table(generator), taps.taps_table(), extreme_table(generator)]
    lines = []
    for table in tables:
        lines += segment(generator, table, args.users, state)
    # Back-to-back estimates and a ready output measure the rate
    lines += segment(generator, tables[1], 4, state, burst=True)
    lines.append("X")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
