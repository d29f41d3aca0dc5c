#!/usr/bin/env python3
"""Move one used spare cell of the 2.1 DEF by a placement site"""

import argparse
import pathlib
import re
import sys

SITE_DBU = 54


def main():
    parser = argparse.ArgumentParser(description="Shift a spare cell one site east, in place.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--cell", default="spare_lane0_55_nand2x1")
    args = parser.parse_args()

    text = args.def_file.read_text()
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+\s+\+\s+(?:\w+\s+\+\s+)*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)",
                         re.M)
    moved, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + SITE_DBU), text, count=1)
    if count != 1:
        print(f"v2_1_spare_moved: no placed cell {args.cell} in {args.def_file}")
        return 1
    args.def_file.write_text(moved)
    print(f"v2_1_spare_moved: {args.cell} moved {SITE_DBU} database units east in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
