#!/usr/bin/env python3
"""Judge a check's FAIL lines against the project's own pending list"""

import argparse
import fnmatch
import pathlib
import re
import sys


def rows_for(path, name, check):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) == 3 and fnmatch.fnmatchcase(name, parts[0]) and parts[1] == check:
            rows[parts[2]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, nargs="+")
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's own exit status")
    args = parser.parse_args()

    if not args.pending.exists():
        print(f"own pending: {args.pending} does not exist")
        return 1
    rows = rows_for(args.pending, args.name, args.check)

    # Read every FAIL line, with its item spelled without spaces
    failed = []
    for log in args.logs:
        if not log.exists():
            print(f"own pending: {log} does not exist")
            return 1
        for line in log.read_text().splitlines():
            match = re.match(r"^FAIL\s+(.*?)(:|$)", line)
            if match:
                failed.append(re.sub(r"\s+", "_", match.group(1).strip()))
    if args.status != 0 and not failed:
        print(f"own pending: {args.check} failed with no FAIL line to judge")
        return 1

    status = 0
    listed = set()
    for item in failed:
        patterns = [pattern for pattern in rows if fnmatch.fnmatchcase(item, pattern)]
        if patterns:
            listed.update(patterns)
            print(f"pending  {item}: {rows[patterns[0]]}")
        else:
            print(f"FAIL  {item}: not in the pending list")
            status = 1
    for pattern in rows:
        if pattern not in listed:
            print(f"FAIL  pending row {args.name}:{args.check}:{pattern}: nothing under it fails")
            status = 1
    verdict = "failed" if status else ("passed but for items in the pending list" if failed else "passed")
    print(f"{args.check} {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
