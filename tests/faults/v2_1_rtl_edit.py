#!/usr/bin/env python3
"""Plant a fault in the 2.1 copy of the RTL in the build folder"""

import argparse
import pathlib
import sys

SOURCE = pathlib.Path("build/v2_1/src/rtl")

# Each fault replaces one exact text of one file
FAULTS = {
    "clear_wins": (
        "dqe_regs.v",
        """    end else if (stray_drop) begin
      stray <= 1'b1;
    end else if (stray_clear) begin
      stray <= 1'b0;
    end""",
        """    end else if (stray_clear) begin
      stray <= 1'b0;
    end else if (stray_drop) begin
      stray <= 1'b1;
    end""",
    ),
    "lane_without_force": (
        "dqe_out_merge.v",
        """    sum_data <= {in_sum_data[63:61], sum_lane, in_sum_data[57:0]};""",
        """    sum_data <= {in_sum_data[63:61], sum_lane, in_sum_data[57:0]};
    if (~sum_take) begin
      sum_data[58] <= sum_data[58];
    end""",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Edit the 2.1 RTL copy in place.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE)
    args = parser.parse_args()

    name, old, new = FAULTS[args.fault]
    path = args.source / name
    if not path.is_file():
        print(f"v2_1_rtl_edit: {path} does not exist")
        return 1
    text = path.read_text()
    if text.count(old) != 1:
        print(f"v2_1_rtl_edit: the text to replace occurs {text.count(old)} times in {path}")
        return 1
    path.write_text(text.replace(old, new))
    print(f"v2_1_rtl_edit: planted {args.fault} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
