#!/usr/bin/env python3
# ==============================================================================
# ingest_vectors.py : user streams and expected outputs for the ingest testbench
# ==============================================================================

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model.dmrs import PILOT_SUBCARRIERS, pilot_signs
from pucch_model.estimate import least_squares, noise_figure, snr_bin


# ------------------------------------------------------------------------------
# Users
# ------------------------------------------------------------------------------

def clip(value):
    return max(-32768, min(32767, int(round(value))))


def pack(samples):
    # samples[a] = (I, Q); antenna a in bits 32a + 31 : 32a, Q above I
    word = 0
    for antenna, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_i & 0xffff) | ((sample_q & 0xffff) << 16)) << (32 * antenna)
    return word


def unpack(word):
    samples = []
    for antenna in range(4):
        sample_i = (word >> (32 * antenna)) & 0xffff
        sample_q = (word >> (32 * antenna + 16)) & 0xffff
        samples.append((sample_i - ((sample_i & 0x8000) << 1), sample_q - ((sample_q & 0x8000) << 1)))
    return samples


def user_stream(user, generator):
    # Expected REs in descriptor order, before any length change
    prb_count = user["nprb_m1"] + 1
    symbols = 2 if user["two_sym"] else 1
    pattern = user["pattern"]
    words = []
    for symbol in range(symbols):
        signs = pilot_signs(user["slot_num"], user["first_sym"] + symbol, user["scr_id"], user["start_prb"],
                            prb_count)
        for prb in range(prb_count):
            amplitude = 2.0 ** generator.uniform(2, 14.5)
            noise = amplitude * 2.0 ** generator.choice((generator.uniform(-5, 1), generator.uniform(-12, -3)))
            channel = [(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(4)]
            for subcarrier in range(12):
                if pattern == "random":
                    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)]
                elif pattern == "extreme":
                    choices = (-32768, 32767, -32767, 0, 1, -1)
                    samples = [(generator.choice(choices), generator.choice(choices)) for _ in range(4)]
                elif pattern == "zero":
                    samples = [(0, 0)] * 4
                else:
                    if subcarrier in PILOT_SUBCARRIERS:
                        code_i, code_q = signs[4 * prb + PILOT_SUBCARRIERS.index(subcarrier)]
                    else:
                        code_i = generator.choice((-1, 1))
                        code_q = generator.choice((-1, 1))
                    level = 0.0 if pattern == "clean" else noise
                    samples = []
                    for (gain_i, gain_q) in channel:
                        value_i = amplitude * (code_i * gain_i - code_q * gain_q) / math.sqrt(2)
                        value_q = amplitude * (code_i * gain_q + code_q * gain_i) / math.sqrt(2)
                        samples.append((clip(value_i + level * generator.gauss(0, 1)),
                                        clip(value_q + level * generator.gauss(0, 1))))
                words.append(pack(samples))
    return words


def make_users(count, generator):
    users = []
    for index in range(count):
        prb_count = generator.choice([1, 1, 2, 3, 4, 7, 16, generator.randint(1, 16)])
        user = {
            "two_sym": generator.randint(0, 1),
            "nprb_m1": prb_count - 1,
            "slot_num": generator.randint(0, 39),
            "scr_id": generator.randint(0, 65535),
            "start_prb": generator.randint(0, 275 - prb_count),
            "irc": generator.randint(0, 1),
            "reject": generator.random() < 0.12,
            "pattern": generator.choice(["noisy", "noisy", "noisy", "clean", "random", "extreme", "zero"]),
            "length": generator.choice(["exact", "exact", "exact", "short", "long"]),
        }
        user["first_sym"] = generator.randint(0, 12 if user["two_sym"] else 13)
        users.append(user)
    # Fixed corner cases up front
    users[0].update(reject=False, length="exact", nprb_m1=0, two_sym=1, start_prb=274, pattern="noisy")
    users[1].update(reject=True, length="exact")
    users[2].update(reject=False, length="short", nprb_m1=15, start_prb=259)
    users[3].update(reject=False, length="long", nprb_m1=0, two_sym=0)
    users[4].update(reject=False, length="exact", pattern="extreme", nprb_m1=3, two_sym=1, start_prb=0)
    return users


# ------------------------------------------------------------------------------
# Expected outputs
# ------------------------------------------------------------------------------

def build(users, generator, lines):
    sequence_number = 0
    slot = 0
    for user in users:
        prb_count = user["nprb_m1"] + 1
        symbols = 2 if user["two_sym"] else 1
        expected = 12 * prb_count * symbols
        words = user_stream(user, generator)
        user["seq"] = sequence_number
        sequence_number = (sequence_number + 1) % 4
        user["slot"] = slot
        if not user["reject"]:
            slot ^= 1

        # Stream as sent, with its length change
        if user["reject"]:
            beats = words[:generator.randint(1, 30)]
        elif user["length"] == "short":
            beats = words[:generator.choice([1, 2, generator.randint(1, expected - 1)])] if expected > 1 else words
        elif user["length"] == "long":
            extra = [pack([(generator.randint(-32768, 32767), generator.randint(-32768, 32767))] * 4)
                     for _ in range(generator.randint(1, 20))]
            beats = words + extra
        else:
            beats = words
        flagged = not user["reject"] and len(beats) != expected

        lines.append("U %d %d %d %d %d %d %d %d %d %d" % (
            user["seq"], user["slot"], user["reject"], user["two_sym"], user["nprb_m1"],
            user["first_sym"], user["slot_num"], user["scr_id"], user["start_prb"], user["irc"]))
        for index, word in enumerate(beats):
            lines.append("B %d %032x" % (int(index == len(beats) - 1), word))
        if user["reject"]:
            continue

        # Writes
        written = [beats[index] if index < len(beats) else 0 for index in range(expected)]
        for position, word in enumerate(written):
            symbol, rest = divmod(position, 12 * prb_count)
            lines.append("W %d %d %032x" % (2 * user["slot"] + symbol, rest, word))
        if flagged:
            lines.append("L %d" % user["seq"])

        # Estimates
        for symbol in range(symbols):
            signs = pilot_signs(user["slot_num"], user["first_sym"] + symbol, user["scr_id"], user["start_prb"],
                                prb_count)
            for prb in range(prb_count):
                base = symbol * 12 * prb_count + 12 * prb
                h = [[least_squares(y, signs[4 * prb + k]) for y in unpack(written[base + subcarrier])]
                     for k, subcarrier in enumerate(PILOT_SUBCARRIERS)]
                noise = noise_figure(h)
                bin_value = snr_bin(h, noise)
                packed = 0
                for k in range(4):
                    for antenna in range(4):
                        h_i, h_q = h[k][antenna]
                        value = (h_i & 0xffff) | ((h_q & 0xffff) << 16)
                        packed |= value << (32 * (4 * k + antenna))
                lines.append("E %d %d %d %d %d %d %d %08x %d %0128x" % (
                    user["seq"], user["slot"], prb, symbol, int(prb == prb_count - 1), user["two_sym"],
                    user["irc"], noise, bin_value, packed))


def main():
    parser = argparse.ArgumentParser(description="Write ingest testbench vectors")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--users", type=int, default=80)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["write", "estimate", "length"], help="spoil one expected record")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    lines = []
    build(make_users(arguments.users, generator), generator, lines)
    if arguments.corrupt:
        kind = {"write": "W", "estimate": "E", "length": "L"}[arguments.corrupt]
        indices = [index for index, line in enumerate(lines) if line.startswith(kind)]
        index = indices[len(indices) // 2]
        fields = lines[index].split()
        if kind == "W":
            fields[3] = "%032x" % (int(fields[3], 16) ^ (1 << 77))
        elif kind == "E":
            fields[-1] = "%0128x" % (int(fields[-1], 16) ^ (1 << 300))
        else:
            fields[1] = str((int(fields[1]) + 1) % 4)
        lines[index] = " ".join(fields)
    lines.append("X")
    arguments.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
