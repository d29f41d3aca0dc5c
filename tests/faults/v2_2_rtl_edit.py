#!/usr/bin/env python3
"""Plant a fault in the 2.2 copy of the RTL in the build folder"""

import argparse
import pathlib
import sys

SOURCE = pathlib.Path("build/v2_2/src/rtl")

# Each fault replaces one exact text of one file
FAULTS = {
    "ack_repeated_access": (
        "dqe_reg_port.v",
        """      if (done & reg_req & ~dropped) begin""",
        """      if (done) begin""",
    ),
    "next_rates_of_running_block": (
        "dqe_lane.v",
        """  wire [60:0] rate_header = rate_buf ? header1 : header0;""",
        """  wire [60:0] rate_header = head_header;""",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Edit the 2.2 RTL copy in place.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE)
    args = parser.parse_args()

    name, old, new = FAULTS[args.fault]
    path = args.source / name
    if not path.is_file():
        print(f"v2_2_rtl_edit: {path} does not exist")
        return 1
    text = path.read_text()
    if text.count(old) != 1:
        print(f"v2_2_rtl_edit: the text to replace occurs {text.count(old)} times in {path}")
        return 1
    path.write_text(text.replace(old, new))
    print(f"v2_2_rtl_edit: planted {args.fault} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
