#!/usr/bin/env python3
"""Move a port pin off its edge in a DEF"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from test_check_floorplan import pin_off_edge  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Move coef_valid from the notch's edge to the south edge, in place.")
    parser.add_argument("def_file", type=pathlib.Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    moved = pin_off_edge(text)
    if moved == text:
        print(f"move_pin_off_edge: no coef_valid pin found in {args.def_file}")
        return 1
    args.def_file.write_text(moved)
    print(f"move_pin_off_edge: coef_valid moved to the south edge in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
