#!/usr/bin/env python3
# ==============================================================================
# solver_rsqrt_table.py : writes the solver reciprocal square-root table
# ==============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from pucch_model.solver import RSQRT_TABLE  # noqa: E402

HEADER = """// =============================================================================
// solver_rsqrt_table.sv : rsqrt seeds and steps, from rtl/gen/solver_rsqrt_table.py
// =============================================================================

module solver_rsqrt_table (
  input  logic [6:0]  index,
  output logic [16:0] seed,
  output logic [10:0] step
);

  logic [27:0] entry;

  assign seed = entry[27:11];
  assign step = entry[10:0];

  always_comb begin
    case (index)
"""

FOOTER = """      default: entry = 28'd0;
    endcase
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    lines = [HEADER]
    for index, (seed, step) in enumerate(RSQRT_TABLE):
        lines.append(f"      7'd{index + 32:<3}: entry = {{17'd{seed:<5}, 11'd{step:<4}}};\n")
    lines.append(FOOTER)
    arguments.output.write_text("".join(lines))


if __name__ == "__main__":
    main()
