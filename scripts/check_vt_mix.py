#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def verilog_masters(text):
    """Masters of the instances of a flat Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w[\w$\[\]]*)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) in modules:
            sys.exit(f"check_vt_mix: {match.group(1)} is a module of the netlist, flatten it first")
        masters.append(match.group(1))
    return masters


def def_masters(text):
    """Masters of the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("check_vt_mix: the DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"check_vt_mix: COMPONENTS declares {section.group(1)} cells, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0,
                        help="largest SLVT share of the cells in percent (default 32)")
    args = parser.parse_args()

    if not args.design.is_file():
        sys.exit(f"check_vt_mix: {args.design} does not exist")
    text = args.design.read_text()
    is_def = args.design.suffix.lower() == ".def" or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    kind = "DEF" if is_def else "netlist"
    masters = def_masters(text) if is_def else verilog_masters(text)
    print(f"reading {args.design} as a {kind}: {len(masters)} instances")

    # Sort the cells by flavor
    counts = Counter()
    physical = 0
    macros = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            macros[master] += 1
        elif match.group(1) in FLAVORS:
            counts[match.group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        for master, count in unknown.most_common():
            print(f"unknown flavor: {master} ({count})")
        sys.exit("check_vt_mix: cells of unknown flavor")
    total = sum(counts.values())
    if total == 0:
        sys.exit("check_vt_mix: no standard cells found")

    # Print the mix
    print(f"{'flavor':<8}{'cells':>9}{'share':>9}")
    for suffix, name in FLAVORS.items():
        print(f"{name:<8}{counts[suffix]:>9}{100.0 * counts[suffix] / total:>8.1f}%")
    print(f"{'total':<8}{total:>9}{100.0:>8.1f}%")
    print(f"left out: {physical} physical-only cells, {sum(macros.values())} macros"
          + "".join(f", {count} {master}" for master, count in sorted(macros.items())))

    slvt = 100.0 * counts["SL"] / total
    if slvt > args.limit:
        print(f"VT MIX FAIL: SLVT is {slvt:.1f}% of the cells, above {args.limit:.1f}%")
        return 1
    print(f"VT MIX PASS: SLVT is {slvt:.1f}% of the cells, at most {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
