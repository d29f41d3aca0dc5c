#!/usr/bin/env python3
"""Put lane 1's macros back in the south-west corner of a 2.0 DEF"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from test_check_floorplan_2_0 import lane1_macros_southwest  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Move lane 1's survivor and coefficient memories to their 1.0 places in the south-west "
                    "corner and the rate tables into the slots they leave, in place.")
    parser.add_argument("def_file", type=pathlib.Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    moved = lane1_macros_southwest(text)
    if moved == text:
        print(f"v2_lane1_macros_southwest: lane 1's macros or the rate tables not found in {args.def_file}")
        return 1
    args.def_file.write_text(moved)
    print(f"v2_lane1_macros_southwest: lane 1's macros moved to the south-west corner and the rate tables "
          f"to the north edge in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
