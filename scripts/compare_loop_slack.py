#!/usr/bin/env python3
"""Check that the ACS loop of an ECO layout times as the base layout's does."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(ACS|template-to-rate)\s+\|\s*(-?[\d.]+)\s+(\d+)\s+[\d.]+%\s+(-?[\d.]+)\s+[\d.]+\s+\|"
                 r"\s*(-?[\d.]+)\s+(\d+)\s+[\d.]+%\s+(-?[\d.]+)\s+[\d.]+\s*$")


def read_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match:
            lane, state, kind, ss_slack, ss_cells, _, ff_slack, ff_cells, _ = match.groups()
            rows[(int(lane), int(state), kind)] = (float(ss_slack), int(ss_cells), float(ff_slack), int(ff_cells))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=pathlib.Path, help="loop slack report of the base layout")
    parser.add_argument("eco", type=pathlib.Path, help="loop slack report of the ECO layout")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest slack change in ps")
    args = parser.parse_args()
    for path in (args.base, args.eco):
        if not path.is_file():
            print(f"LOOP COMPARE FAIL: {path} does not exist")
            return 1

    base = read_rows(args.base)
    eco = read_rows(args.eco)
    print(f"read {len(base)} loop paths from {args.base} and {len(eco)} from {args.eco}", flush=True)
    problems = []
    if not base:
        problems.append(f"{args.base} holds no loop path")
    if sorted(base) != sorted(eco):
        problems.append(f"the reports cover different paths: {sorted(set(base) ^ set(eco))[:4]}")

    # Compare each path
    largest = 0.0
    for key in sorted(set(base) & set(eco)):
        ss_before, ss_cells_before, ff_before, ff_cells_before = base[key]
        ss_after, ss_cells_after, ff_after, ff_cells_after = eco[key]
        change = max(abs(ss_after - ss_before), abs(ff_after - ff_before))
        largest = max(largest, change)
        if (ss_cells_before, ff_cells_before) != (ss_cells_after, ff_cells_after):
            problems.append(f"lane {key[0]} state {key[1]} {key[2]}: cells {ss_cells_before}/{ff_cells_before} "
                            f"became {ss_cells_after}/{ff_cells_after}")
        if change > args.tolerance:
            problems.append(f"lane {key[0]} state {key[1]} {key[2]}: slack {ss_before}/{ff_before} ps "
                            f"became {ss_after}/{ff_after} ps")
    print(f"largest slack change {largest:.1f} ps (tolerance {args.tolerance} ps)")

    if problems:
        for problem in problems:
            print(f"LOOP COMPARE FAIL: {problem}")
        return 1
    print(f"LOOP COMPARE PASS: {len(base)} loop paths with the same cells, slack within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
