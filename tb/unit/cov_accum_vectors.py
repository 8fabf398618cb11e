#!/usr/bin/env python3
# ==============================================================================
# cov_accum_vectors.py : residuals, row writes and PRB hand-offs for cov_accum_tb
# ==============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model import covariance, estimate, taps  # noqa: E402
from pucch_model.arith import unsigned  # noqa: E402
from pucch_model.smoother import edge_class, taps_row  # noqa: E402

RESIDUAL_LIMIT = 65535
NOISE_LIMIT = (1 << 31) - 1


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def residual_value(generator, kind):
    if kind == "extreme":
        return generator.choice((RESIDUAL_LIMIT, -RESIDUAL_LIMIT, 0, 1, -1, 32768, -32768))
    if kind == "small":
        return max(-RESIDUAL_LIMIT, min(RESIDUAL_LIMIT, int(generator.gauss(0.0, 300.0))))
    return generator.randint(-RESIDUAL_LIMIT, RESIDUAL_LIMIT)


def noise_value(generator):
    return generator.choice((0, NOISE_LIMIT, generator.randint(0, NOISE_LIMIT), generator.randint(0, 1 << 16)))


def prb_input(generator, kind):
    residuals = [[(residual_value(generator, kind), residual_value(generator, kind)) for _ in range(4)]
                 for _ in range(4)]
    channel = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)]
    return residuals, channel, noise_value(generator), generator.randint(0, 7)


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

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


def pack_terms(terms):
    word = 0
    for index, term in enumerate(terms):
        word |= unsigned(term, 32) << (32 * index)
    return word


def channel_row(symbol, channel, noise, snr_bin):
    # Banks 4s to 4s + 3 of the channel row (Memories)
    banks = 0
    for a, (h_i, h_q) in enumerate(channel):
        bank = unsigned(h_i, 16) | unsigned(h_q, 16) << 16
        if a == 0:
            bank |= noise << 32
        if a == 1:
            bank |= snr_bin << 32
        banks |= bank << (64 * a)
    return banks << (256 * symbol)


def prb_gain(gains, bins, prb, prb_count):
    """G of a PRB from the bins of its symbols and the edge classes of its pilots."""
    length = 4 * prb_count
    return covariance.gain_sum([gains[taps_row(symbol_bins[prb], edge_class(i, length))]
                                for symbol_bins in bins if symbol_bins
                                for i in range(4 * prb, 4 * prb + 4)])


def segment(generator, gains, user_count, state, burst=False):
    inputs = []
    cov_writes = []
    chan_writes = []
    handoffs = []
    for _ in range(user_count):
        prb_count = 16 if burst else generator.choice((1, 1, 1, 2, 3, 4, 8, 16))
        two_sym = generator.randint(0, 1)
        irc = generator.randint(0, 1)
        kind = generator.choice(("random", "extreme", "small"))
        seq = state["seq"]
        slot = state["slot"]
        state["seq"] = (seq + 1) % 4
        state["slot"] ^= 1
        symbol_sums = [[], []]
        noise = [[], []]
        bins = [[], []]
        for sym in range(1 + two_sym):
            for p in range(prb_count):
                residuals, channel, nf, snr_bin = prb_input(generator, kind)
                last = int(p == prb_count - 1)
                fields = f"{seq} {slot} {p} {sym} {last} {two_sym} {irc} {nf:08x} {snr_bin}"
                inputs.append(f"I {fields} {pack_residuals(residuals):0136x} {pack_channel(channel):032x}")
                cov_row = 16 * slot + p
                chan_writes.append(f"W {32 + cov_row} {0xf0 if sym else 0x0f} "
                                   f"{channel_row(sym, channel, nf, snr_bin):0128x}")
                total = covariance.symbol_sum(residuals)
                symbol_sums[sym].append(total)
                noise[sym].append(nf)
                bins[sym].append(snr_bin)
                if two_sym and sym == 0:
                    cov_writes.append(f"W {cov_row} 255 {pack_terms(total):0128x}")
                    continue
                sums = [symbol_sums[s][p] for s in range(1 + two_sym)]
                noise_prb = estimate.prb_noise([noise[s][p] for s in range(1 + two_sym)])
                total_gain = prb_gain(gains, bins, p, prb_count)
                loaded = covariance.load(covariance.prb_sum(sums), noise_prb, total_gain, irc)
                cov_writes.append(f"W {cov_row} 255 {pack_terms(loaded):0128x}")
                handoffs.append(f"P {seq} {slot} {p} {two_sym} {last} {len(cov_writes) - 1} "
                                f"{len(chan_writes) - 1}")
    header = f"S {len(inputs)} {len(cov_writes)} {len(chan_writes)} {len(handoffs)} {int(burst)}"
    gain_line = "C " + " ".join(str(value) for value in gains)
    return [header, gain_line] + inputs + cov_writes + chan_writes + handoffs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--users", type=int, default=40, help="users per gain table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    state = {"seq": 0, "slot": 0}
    model_gains = taps.residual_gains(taps.taps_table())
    # Bins 0 to 3 of the boundary table give G = 1024 (C at its limit) for one
    # symbol, bins 4 to 7 G = 1028, the smallest G that is divided
    tables = [
        [generator.randint(0, 0xffff) for _ in range(32)],
        model_gains,
        [generator.choice((0, 0xffff, 4096, 1)) for _ in range(32)],
        [256] * 16 + [257] * 16,
    ]
    lines = []
    for gains in tables:
        lines += segment(generator, gains, args.users, state)
    # Back-to-back residuals with the ports ready measure the rate
    lines += segment(generator, model_gains, 4, state, burst=True)
    lines.append("X")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
