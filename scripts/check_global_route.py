#!/usr/bin/env python3
"""Decide from the global route's reports whether detailed routing may start."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", type=pathlib.Path)
    parser.add_argument("--setup-floor", type=float, required=True, help="least worst setup slack, ps")
    parser.add_argument("--hold-floor", type=float, required=True, help="least worst hold slack, ps")
    parser.add_argument("--settings", type=pathlib.Path, required=True,
                        help="flow settings, for the shares of tracks that the global route holds back")
    args = parser.parse_args()

    print(f"reading {args.report_dir}", flush=True)
    settings = args.settings.read_text()
    reserve = min(float(value) for value in re.findall(r"^set (?:route_layer|m6)_adjustment (\S+)", settings, re.M))
    summary = (args.report_dir / "summary.txt").read_text()
    setup = float(re.search(r"^worst slack max (\S+)", summary, re.M).group(1))
    hold = float(re.search(r"^worst slack min (\S+)", summary, re.M).group(1))
    # Edges over their capacity, and over the tracks that exist
    # The report's capacity is what the route may use after its reserve. Dividing
    # by the smallest reserve left gives a floor on the real track count.
    congestion = args.report_dir / "congestion.rpt"
    text = congestion.read_text() if congestion.exists() else ""
    edges = [(int(capacity), int(usage)) for capacity, usage in re.findall(r"capacity:(\d+) usage:(\d+)", text)]
    if text.count("violation type:") != len(edges):
        sys.exit(f"check_global_route: {congestion} lists edges without capacity and usage")
    into_reserve = len(edges)
    overflow = sum(1 for capacity, usage in edges if usage > capacity / (1.0 - reserve))

    failed = []
    for name, ok, detail in [
        ("overflow", overflow == 0, f"{overflow} gcell edges over their tracks, "
                                    f"{into_reserve} into the reserve of {reserve:.0%} or more"),
        ("setup", setup >= args.setup_floor, f"worst slack {setup:.1f} ps, floor {args.setup_floor:.1f} ps"),
        ("hold", hold >= args.hold_floor, f"worst slack {hold:.1f} ps, floor {args.hold_floor:.1f} ps"),
    ]:
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            failed.append(name)
    if failed:
        print(f"global route not ready for detailed routing: {', '.join(failed)}")
        sys.exit(1)
    print("global route ready for detailed routing")


if __name__ == "__main__":
    main()
