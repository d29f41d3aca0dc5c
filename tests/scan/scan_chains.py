#!/usr/bin/env python3
"""Scan chain lengths for the shift bench."""

import argparse
import re
import sys

CHAINS = 16


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    return lengths


def count_scan_flops(path):
    cell = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s")
    with open(path) as netlist:
        return sum(1 for line in netlist if cell.match(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the stitching stage")
    parser.add_argument("netlist", help="netlist to be shifted")
    parser.add_argument("plusargs", help="option file written for the bench")
    args = parser.parse_args()

    # Read the lengths
    lengths = read_report(args.report)
    problems = []
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"report lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain, length in sorted(lengths.items()):
        print(f"chain {chain:2d}: {length} flops")
    total = sum(lengths.values())

    # Compare with the netlist's scan flops
    flops = count_scan_flops(args.netlist)
    print(f"report {total} flops, netlist {flops} scan flops")
    if flops != total:
        problems.append(f"netlist has {flops} scan flops, report {total}")

    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        return 1

    # Write the plusargs
    with open(args.plusargs, "w") as out:
        for chain, length in sorted(lengths.items()):
            out.write(f"+chain_length{chain}={length}\n")
    print(f"wrote {args.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
