#!/usr/bin/env python3
# ==============================================================================
# combiner_vectors.py : weights, REs and expected outputs for combiner_tb
# ==============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from pucch_model.combiner import DATA_SUBCARRIERS, energy, llr_words, prb_llrs  # noqa: E402

SUBCARRIERS = 12


def signed16(generator, style):
    if style == "full":
        return generator.choice((-32768, 32767, generator.randint(-32768, 32767)))
    if style == "small":
        return generator.randint(-64, 64)
    return generator.randint(-32768, 32767)


def complex16(value):
    sample_i, sample_q = value
    return (sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)


def pick_shift(generator, weights, grid, llr_scale):
    # Aim the shift at the LLR range most of the time, and cover the extremes
    choice = generator.random()
    if choice < 0.1:
        return generator.choice((0, 1, 62, 63))
    if choice < 0.2:
        return generator.randint(0, 63)
    peak = 1
    for subcarrier in DATA_SUBCARRIERS:
        for (w_i, w_q), (y_i, y_q) in zip(weights, grid[subcarrier]):
            peak = max(peak, abs(w_i * y_i) + abs(w_q * y_q))
    return max(0, min(63, (peak * max(llr_scale, 1)).bit_length() - generator.randint(3, 10)))


# ------------------------------------------------------------------------------
# Users and PRBs
# ------------------------------------------------------------------------------

def make_users(generator, count, profile):
    users = []
    slot = 0
    for index in range(count):
        if profile == "single":
            prb_count, two_sym = 1, True
        elif profile == "one_symbol":
            prb_count, two_sym = generator.choice((1, 1, 3)), False
        elif profile == "large":
            prb_count, two_sym = 16, True
        else:
            prb_count = generator.choice((1, 1, 2, 3, 7, 16))
            two_sym = generator.random() < 0.7
        users.append(dict(seq=index % 4, slot=slot, prb_count=prb_count, two_sym=two_sym,
                          cell=generator.randint(0, 15)))
        slot ^= 1
    return users


def make_prb(generator, user, prb, llr_scales):
    symbols = 2 if user["two_sym"] else 1
    style = generator.choice(("random", "random", "full", "small"))
    grids = []
    for symbol in range(2):
        grids.append([[(signed16(generator, style), signed16(generator, style)) for _ in range(4)]
                      for _ in range(SUBCARRIERS)])
    weights = []
    shifts = []
    sinrs = []
    llr_scale = llr_scales[user["cell"]]
    for symbol in range(2):
        if symbol < symbols:
            wstyle = generator.choice(("random", "full", "small"))
            symbol_weights = [(signed16(generator, wstyle), signed16(generator, wstyle)) for _ in range(4)]
            weights.append(symbol_weights)
            shifts.append(pick_shift(generator, symbol_weights, grids[symbol], llr_scale))
            sinrs.append(generator.choice((0, 65535, generator.randint(0, 65535))))
        else:
            weights.append([(0, 0)] * 4)
            shifts.append(0)
            sinrs.append(0)

    words = []
    prb_energy = 0
    for symbol in range(symbols):
        llrs = prb_llrs(weights[symbol], shifts[symbol], llr_scale, grids[symbol])
        prb_energy += energy(llrs)
        for half, data in enumerate(llr_words(llrs)):
            words.append((user["seq"], symbol, prb, half, data))

    return dict(seq=user["seq"], slot=user["slot"], prb=prb, two_sym=int(user["two_sym"]),
                last=int(prb == user["prb_count"] - 1), clamped=int(generator.random() < 0.2),
                cell=user["cell"], weights=weights, shifts=shifts, sinrs=sinrs, grids=grids,
                words=words, energy=prb_energy, sinr_sum=sum(sinrs))


def job_word(job):
    word = 0
    for symbol in range(2):
        for antenna in range(4):
            word |= complex16(job["weights"][symbol][antenna]) << (128 * symbol + 32 * antenna)
        word |= job["shifts"][symbol] << (256 + 6 * symbol)
        word |= job["sinrs"][symbol] << (268 + 16 * symbol)
    word |= job["seq"] << 300
    word |= job["slot"] << 302
    word |= job["prb"] << 303
    word |= job["two_sym"] << 307
    word |= job["last"] << 308
    word |= job["clamped"] << 309
    word |= job["cell"] << 310
    return word


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--users", type=int, default=48)
    parser.add_argument("--profile", default="mixed", choices=("mixed", "single", "one_symbol", "large"))
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    llr_scales = [generator.choice((0, 1, 256, 65535, generator.randint(0, 65535), generator.randint(64, 1024)))
                  for _ in range(16)]
    users = make_users(generator, arguments.users, arguments.profile)
    jobs = [make_prb(generator, user, prb, llr_scales) for user in users for prb in range(user["prb_count"])]

    res = []
    for job in jobs:
        for symbol in range(2):
            res.extend(sum(complex16(value) << (32 * antenna) for antenna, value in enumerate(row))
                       for row in job["grids"][symbol])
    words = []
    for job in jobs:
        words.extend(seq << 70 | symbol << 69 | prb << 65 | half << 64 | data
                     for seq, symbol, prb, half, data in job["words"])
    metrics = [job["seq"] << 38 | job["clamped"] << 37 | job["sinr_sum"] << 20 | job["energy"] for job in jobs]
    releases = [job["slot"] << 4 | job["prb"] for job in jobs]
    done = [user["seq"] for user in users]

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_lines(arguments.out / "counts.hex", (len(jobs), len(words), len(users)), 8)
    write_lines(arguments.out / "scale.hex", llr_scales, 4)
    write_lines(arguments.out / "job.hex", map(job_word, jobs), 80)
    write_lines(arguments.out / "re.hex", res, 32)
    write_lines(arguments.out / "word.hex", words, 18)
    write_lines(arguments.out / "metric.hex", metrics, 10)
    write_lines(arguments.out / "release.hex", releases, 2)
    write_lines(arguments.out / "done.hex", done, 1)
    print(f"{len(users)} users, {len(jobs)} PRBs, {len(words)} words in {arguments.out}")


if __name__ == "__main__":
    main()
