#!/usr/bin/env python3
"""Worst endpoints of a sign-off timing run, grouped by class."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

CLASSES = [
    ("scan", lambda end, start: end.endswith("/SI") or "scan_" in start or "scan_" in end),
    ("ports", lambda end, start: "/" not in end or "/" not in start),
    ("crossings", lambda end, start: ("u_reg_port." in start and "u_regs." in end)
     or ("u_regs." in start and "u_reg_port." in end)),
    ("SRAM interface", lambda end, start: ".u_macro/" in end or ".u_macro/" in start),
    ("ACS loop", lambda end, start: ".u_trellis.cost" in end and ".u_trellis." in start),
    ("template-to-rate", lambda end, start: re.search(r"\.u_trellis\.(even|odd)_edge", end)
     and ".u_trellis.template" in start),
    ("rate entries to edge costs", lambda end, start: ".gen_rate[" in start and ".u_front." in end),
    ("candidate and edge-cost stages", lambda end, start: ".u_front." in end),
]


def classify(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    unit = re.match(r"(gen_lane\[\d+\]\.u_lane\.)?(u_[a-z_]+|gen_rate|[a-z_]+)", end)
    if not unit:
        return "other"
    return f"{'lane ' if unit.group(1) else ''}{unit.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", type=pathlib.Path, help="sta.tsv of one mode and corner")
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    side = "max" if args.check == "setup" else "min"
    rows = []
    print(f"reading {args.tsv}", flush=True)
    for line in args.tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            sys.exit(f"worst_paths: short slack line: {line}")
        rows.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[2]))
    if not rows:
        sys.exit(f"worst_paths: no {args.check} slack in {args.tsv}")
    rows.sort()

    # List the worst endpoints
    print(f"{len(rows)} {args.check} endpoints; the {args.count} worst:")
    print(f"{'slack ps':>9}  {'class':30s}  endpoint <- startpoint")
    for slack, end, start, _ in rows[:args.count]:
        print(f"{slack:9.1f}  {classify(end, start):30s}  {end} <- {start}")

    # Sum up every class
    worst = {}
    near = defaultdict(int)
    count = defaultdict(int)
    for slack, end, start, _ in rows:
        name = classify(end, start)
        count[name] += 1
        worst.setdefault(name, slack)
        if slack < worst[name] + 20.0:
            near[name] += 1
    print("by class (worst slack, endpoints, endpoints within 20 ps of the class's worst):")
    for name in sorted(worst, key=worst.get):
        print(f"{worst[name]:9.1f}  {name:30s}  {count[name]:6d} {near[name]:6d}")


if __name__ == "__main__":
    main()
