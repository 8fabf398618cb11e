#!/usr/bin/env python3
# ==============================================================================
# dmrs_gen_vectors.py : DMRS sequence vectors for the dmrs_gen testbench
# ==============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model.dmrs import c_init, gold_sequence


def prb_bytes(slot_num, symbol, scr_id, start_prb, prb_count):
    # Bit i of the byte of absolute PRB P is c(8P + i)
    bits = gold_sequence(c_init(slot_num, symbol, scr_id))
    return [sum(bits[8 * prb + bit] << bit for bit in range(8)) for prb in range(start_prb, start_prb + prb_count)]


def cases(count, generator):
    fixed = [
        (0, 0, 0, 0, 1),
        (39, 12, 65535, 274, 1),
        (39, 13, 65535, 259, 16),
        (0, 0, 0, 259, 16),
        (17, 5, 1, 255, 4),
        (1, 1, 32768, 256, 16),
        (20, 7, 12345, 128, 3),
    ]
    result = list(fixed)
    while len(result) < count:
        prb_count = generator.randint(1, 16)
        result.append((generator.randint(0, 39), generator.randint(0, 13), generator.randint(0, 65535),
                       generator.randint(0, 275 - prb_count), prb_count))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write dmrs_gen testbench vectors")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    case_list = cases(arguments.count, generator)
    lines = [str(len(case_list))]
    byte_lines = []
    for (slot_num, first_sym, scr_id, start_prb, prb_count) in case_list:
        lines.append(f"{slot_num} {first_sym} {scr_id} {start_prb} {prb_count}")
        symbol_bytes = [prb_bytes(slot_num, first_sym + symbol, scr_id, start_prb, prb_count)
                        for symbol in range(2)]
        for prb in range(prb_count):
            byte_lines.append(len(lines))
            lines.append(f"{symbol_bytes[0][prb]:02x} {symbol_bytes[1][prb]:02x}")
    if arguments.corrupt:
        index = byte_lines[len(byte_lines) // 2]
        first, second = lines[index].split()
        lines[index] = f"{first} {int(second, 16) ^ 0x10:02x}"
    arguments.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
