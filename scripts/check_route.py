#!/usr/bin/env python3
"""Checks of a routed stage, read from the reports that the stage wrote."""

import argparse
import fnmatch
import pathlib
import re
import sys


def read(path):
    if not path.exists():
        sys.exit(f"check_route: {path} is missing, so the stage cannot be judged")
    return path.read_text()


def lines(path):
    return [line for line in read(path).splitlines() if line.strip()]


def worst_slack(path):
    """The worst slack over every group of an end report, or None when it lists no path."""
    slacks = [float(value) for value in re.findall(r"(-?\d+(?:\.\d+)?) \((?:MET|VIOLATED)\)", read(path))]
    return min(slacks) if slacks else None


def pending_rows(path, name):
    """Patterns of slack items that signoff/pending excuses for this design."""
    patterns = []
    if not path.exists():
        return patterns
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(name, parts[0]) and parts[1] == "slack":
            patterns.append(parts[2] if len(parts) > 2 else "*")
    return patterns


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path, required=True, help="the stage's log, for the constraints as read")
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    report = Report()
    print(f"reading {args.report_dir}", flush=True)

    # Constraints
    setup_warnings = lines(args.report_dir / "check_setup.rpt")
    report.check("constrained", not setup_warnings, f"{len(setup_warnings)} lines from check_setup {setup_warnings[:3]}")
    unmatched = [line for line in read(args.log).splitlines()
                 if re.search(r"WARNING.*(not found|matches nothing|does nothing|no match)", line, re.I)]
    report.check("constraints match", not unmatched, f"{len(unmatched)} constraints match nothing {unmatched[:3]}")

    # Macros, supplies and wires
    macros = lines(args.report_dir / "macros.rpt")
    illegal = [line for line in macros if not line.endswith(" legal")]
    report.check("macros", macros and not illegal, f"{len(macros)} macros, illegal {illegal[:3]}")
    placement = lines(args.report_dir / "placement.rpt") if (args.report_dir / "placement.rpt").exists() else []
    report.check("placement", not placement, f"{len(placement)} lines in the placement report {placement[:3]}")
    supply = lines(args.report_dir / "supply.rpt")
    report.check("supplies", not supply, f"{len(supply)} supply faults {supply[:3]}")
    unrouted = lines(args.report_dir / "unrouted.rpt")
    report.check("routed", not unrouted, f"{len(unrouted)} nets without wires {unrouted[:3]}")
    markers = read(args.report_dir / "drc.rpt").count("violation type:")
    report.check("router drc", markers == 0, f"{markers} violations left by the router")

    # Slack at each corner, against the pending list
    excused = pending_rows(args.pending, args.name)
    for kind, stem in (("setup", "setup_ends"), ("hold", "hold_ends")):
        for corner in args.corners:
            slack = worst_slack(args.report_dir / f"{stem}_{corner}.rpt")
            item = f"{kind}/{args.mode}/{corner}"
            listed = any(fnmatch.fnmatchcase(item, pattern) for pattern in excused)
            ok = slack is not None and (slack >= 0 or listed)
            shown = "no path" if slack is None else f"{slack:.1f} ps"
            report.check(f"slack {item}", ok, shown + (" (listed in the pending list)" if listed and slack is not None and slack < 0 else ""))

    if report.failed:
        print(f"route check failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("route check passed")


if __name__ == "__main__":
    main()
