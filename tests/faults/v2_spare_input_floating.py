#!/usr/bin/env python3
"""Float one input of a spare cell in a 2.0 DEF"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from test_check_floorplan_2_0 import spare_input_floating  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Take input B of the first cluster's spare NAND off its tie net, in place.")
    parser.add_argument("def_file", type=pathlib.Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    floated = spare_input_floating(text)
    if floated == text:
        print(f"v2_spare_input_floating: no spare NAND on a tie net found in {args.def_file}")
        return 1
    args.def_file.write_text(floated)
    print(f"v2_spare_input_floating: one spare NAND input taken off its tie net in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
