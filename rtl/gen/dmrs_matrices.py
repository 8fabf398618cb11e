#!/usr/bin/env python3
# ==============================================================================
# dmrs_matrices.py : writes the Gold sequence jump matrices package
# ==============================================================================

import argparse
import pathlib

import numpy as np

# ------------------------------------------------------------------------------
# Sequence constants (3GPP TS 38.211, section 5.2.1)
# ------------------------------------------------------------------------------

LENGTH = 31
NC = 1600
PRB_BITS = 8
JUMP_COUNT = 9
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def step_matrix(taps):
    # State bit i holds x(n + i); one step shifts down and feeds x(n + 31) in at the top
    matrix = np.zeros((LENGTH, LENGTH), dtype=np.uint8)
    for row in range(LENGTH - 1):
        matrix[row, row + 1] = 1
    for tap in taps:
        matrix[LENGTH - 1, tap] = 1
    return matrix


def matrix_power(matrix, exponent):
    result = np.eye(LENGTH, dtype=np.uint8)
    square = matrix.copy()
    while exponent:
        if exponent & 1:
            result = (result @ square) % 2
        square = (square @ square) % 2
        exponent >>= 1
    return result


def row_word(row):
    return sum(int(bit) << column for column, bit in enumerate(row))


def matrix_literal(matrix):
    words = [f"31'h{row_word(matrix[row]):08x}" for row in range(LENGTH - 1, -1, -1)]
    lines = []
    for start in range(0, LENGTH, 6):
        lines.append("    " + ", ".join(words[start:start + 6]))
    return "{\n" + ",\n".join(lines) + "\n  }"


def jump_literal(matrices):
    parts = [matrix_literal(matrices[index]) for index in range(len(matrices) - 1, -1, -1)]
    return "{\n  " + ",\n  ".join(parts) + "\n}"


def build():
    x1_step = step_matrix(X1_TAPS)
    x2_step = step_matrix(X2_TAPS)
    x1_start = matrix_power(x1_step, NC) @ np.eye(LENGTH, dtype=np.uint8)[:, 0] % 2
    text = []
    text.append("// " + "=" * 77)
    text.append("// dmrs_jump_pkg.sv : Gold sequence jump matrices, from rtl/gen/dmrs_matrices.py")
    text.append("// " + "=" * 77)
    text.append("")
    text.append("package dmrs_jump_pkg;")
    text.append("")
    text.append("  // Bits 31 i + 30 to 31 i of a matrix select the state bits whose sum is the")
    text.append("  // new bit i, with state bit i holding x(n + i). Matrices are flat vectors")
    text.append("  // because some simulators take no packed array parameters.")
    text.append("  localparam int unsigned MATRIX_BITS = 31 * 31;")
    text.append("  localparam int unsigned JUMP_COUNT = %d;" % JUMP_COUNT)
    text.append("")
    text.append("  // x1 after Nc steps from its fixed seed")
    text.append("  localparam logic [30:0] X1_START = 31'h%08x;" % row_word(x1_start))
    text.append("")
    text.append("  // x2 advance by Nc")
    text.append("  localparam logic [MATRIX_BITS-1:0] X2_ADVANCE_NC = " + matrix_literal(matrix_power(x2_step, NC)) + ";")
    text.append("")
    text.append("  // One PRB (8 bits) per step")
    text.append("  localparam logic [MATRIX_BITS-1:0] X1_STEP_PRB = " + matrix_literal(matrix_power(x1_step, PRB_BITS)) + ";")
    text.append("  localparam logic [MATRIX_BITS-1:0] X2_STEP_PRB = " + matrix_literal(matrix_power(x2_step, PRB_BITS)) + ";")
    text.append("")
    text.append("  // Conditional jumps by 8 x 2^j bits, j = 0 to JUMP_COUNT - 1")
    x1_jumps = [matrix_power(x1_step, PRB_BITS << j) for j in range(JUMP_COUNT)]
    x2_jumps = [matrix_power(x2_step, PRB_BITS << j) for j in range(JUMP_COUNT)]
    text.append("  localparam logic [JUMP_COUNT*MATRIX_BITS-1:0] X1_JUMP = " + jump_literal(x1_jumps) + ";")
    text.append("  localparam logic [JUMP_COUNT*MATRIX_BITS-1:0] X2_JUMP = " + jump_literal(x2_jumps) + ";")
    text.append("")
    text.append("  // Matrix times state over GF(2)")
    text.append("  function automatic logic [30:0] gf2_apply(input logic [MATRIX_BITS-1:0] matrix, input logic [30:0] state);")
    text.append("    logic [30:0] result;")
    text.append("    for (int row = 0; row < 31; row++) begin")
    text.append("      result[row] = ^(matrix[31*row+:31] & state);")
    text.append("    end")
    text.append("    return result;")
    text.append("  endfunction")
    text.append("")
    text.append("endpackage")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write rtl/dmrs_jump_pkg.sv")
    default = pathlib.Path(__file__).resolve().parent.parent / "dmrs_jump_pkg.sv"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    arguments = parser.parse_args()
    arguments.output.write_text(build())


if __name__ == "__main__":
    main()
