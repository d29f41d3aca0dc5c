#!/usr/bin/env python3
"""Loop slack report from the timing runs of each corner."""

import argparse
import sys
from pathlib import Path

KINDS = {"acs": "ACS", "template_to_rate": "template-to-rate"}
FIELDS = ["slack", "depth", "wire_share", "skew", "crpr", "delay", "launch", "capture"]
BRANCHES = {"capture": "capture branch", "shared": "shared segment"}


def fail(message):
    sys.exit(f"loop_slack_summary: {message}")


def read_part(path):
    """Rows, exceptions and full worst paths of one corner."""
    if not path.is_file():
        fail(f"{path} does not exist, the timing run of its corner did not finish")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner\t"):
        fail(f"{path} does not start with its corner")
    part = {"corner": lines[0].split("\t")[1], "rows": {}, "exceptions": [], "worst": {}, "done": None,
            "hold_counts": {}, "holds": {}}
    worst = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if worst is not None:
            if line == "end worst":
                worst = None
            else:
                part["worst"][worst].append(line)
        elif fields[0] == "row" and len(fields) == 5 and fields[4] == "missing":
            part["rows"][(int(fields[1]), int(fields[2]), fields[3])] = None
        elif fields[0] == "row" and len(fields) == 15:
            values = dict(zip(FIELDS, map(float, fields[4:12])))
            values.update(start=fields[12], end=fields[13], check=fields[14])
            part["rows"][(int(fields[1]), int(fields[2]), fields[3])] = values
        elif fields[0] == "holds" and len(fields) == 5:
            part["hold_counts"][(int(fields[1]), int(fields[2]), fields[3])] = int(fields[4])
        elif fields[0] == "hold" and len(fields) == 8 and fields[7] in BRANCHES:
            hold = {"cell": fields[4], "master": fields[5], "delay": float(fields[6]), "where": fields[7]}
            part["holds"].setdefault((int(fields[1]), int(fields[2]), fields[3]), []).append(hold)
        elif fields[0] == "exception" and len(fields) == 3:
            part["exceptions"].append((fields[1], fields[2]))
        elif fields[0] == "worst" and len(fields) == 2 and fields[1] in KINDS:
            worst = fields[1]
            part["worst"][worst] = []
        elif fields[0] == "done" and len(fields) == 2:
            part["done"] = int(fields[1])
        else:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    if part["done"] is None:
        fail(f"{path} has no closing line, its run stopped early")

    # Check that every path was walked for hold buffers
    for key, row in part["rows"].items():
        if row is not None and key not in part["hold_counts"]:
            fail(f"{path} has no hold buffer walk of lane {key[0]} state {key[1]} {key[2]}")
        if len(part["holds"].get(key, [])) != part["hold_counts"].get(key, 0):
            fail(f"{path} lists {len(part['holds'].get(key, []))} hold buffers on lane {key[0]} state {key[1]} "
                 f"{key[2]}, its count says {part['hold_counts'].get(key, 0)}")
    return part


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report to write")
    parser.add_argument("parts", type=Path, nargs="+", help="one file of each corner, slow corner first")
    parser.add_argument("--floor", type=float, default=0.0, help="least slack in ps (default 0)")
    parser.add_argument("--layout", default="the routed layout", help="layout and parasitics, for the heading")
    args = parser.parse_args()

    parts = [read_part(path) for path in args.parts]
    corners = [part["corner"] for part in parts]
    print(f"read corners {', '.join(corners)}")
    keys = sorted(parts[0]["rows"])
    lanes = sorted({lane for lane, _, _ in keys})
    if not lanes:
        fail(f"{args.parts[0]} holds no path")
    expected = [(lane, state, kind) for lane in lanes for state in range(8) for kind in KINDS]
    faults = []
    for part in parts:
        if sorted(part["rows"]) != sorted(expected):
            fail(f"{part['corner']} holds {len(part['rows'])} rows, {len(expected)} expected")
        for key, row in part["rows"].items():
            lane, state, kind = key
            if row is None:
                faults.append(f"{part['corner']} lane {lane} state {state} {KINDS[kind]}: no constrained path")
            elif row["check"] != "ok":
                faults.append(f"{part['corner']} lane {lane} state {state} {KINDS[kind]}: {row['check']}")
            elif row["slack"] < args.floor:
                faults.append(f"{part['corner']} lane {lane} state {state} {KINDS[kind]}: "
                              f"slack {row['slack']:.1f} ps below {args.floor:.1f} ps")
        faults += [f"{part['corner']} exception may apply to a loop path: {text}"
                   for verdict, text in part["exceptions"] if verdict == "applies"]
        for kind in KINDS:
            if not part["worst"].get(kind):
                fail(f"{part['corner']} has no full report of its worst {KINDS[kind]} path")

    # Write the report
    out = args.report.open("w")
    print("ACS loop slack", file=out)
    print(f"\nSetup timing of {args.layout}\nin the functional mode, one timing session for each corner "
          "(scripts/report_loop_slack.tcl),\nmerged by scripts/loop_slack_summary.py.\n", file=out)
    print("Each row is the worst path into one state. The ACS path starts at any state cost register of\n"
          "the lane and ends at the cost of the state. The template-to-rate path starts at any template\n"
          "register of the lane and ends at the even or odd edge cost of the state. Cells counts the\n"
          "cells between the two registers. Wires is the net delay over the path delay, which runs from\n"
          "the launch clock pin to the data pin. Skew is the capture clock arrival minus the launch clock\n"
          "arrival, each with its own derate, and CRPR is the common-path pessimism that the timer gives\n"
          "back on top of it. Times are in ps.", file=out)
    header = f"\n{'lane':>4} {'state':>5} {'path':<17}"
    rule = f"{'':>4} {'':>5} {'':<17}"
    for corner in corners:
        header += f" | {corner + ' slack':>9} {'cells':>5} {'wires':>6} {'skew':>6} {'CRPR':>5}"
        rule += " | " + " ".join(["-" * 9, "-" * 5, "-" * 6, "-" * 6, "-" * 5])
    print(header, file=out)
    print(rule, file=out)
    for lane, state, kind in expected:
        line = f"{lane:>4} {state:>5} {KINDS[kind]:<17}"
        for part in parts:
            row = part["rows"][(lane, state, kind)]
            if row is None:
                line += f" | {'none':>9} {'':>5} {'':>6} {'':>6} {'':>5}"
            else:
                line += (f" | {row['slack']:>9.1f} {row['depth']:>5.0f} {row['wire_share']:>5.1f}%"
                         f" {row['skew']:>6.1f} {row['crpr']:>5.1f}")
        print(line, file=out)

    # Summarize the worst of each kind
    print(f"\n{'Worst of each kind':<34}{'slack':>8}{'cells':>7}{'wires':>8}{'skew':>8}  path", file=out)
    for part in parts:
        for kind in KINDS:
            rows = [(key, row) for key, row in part["rows"].items() if key[2] == kind and row]
            if not rows:
                continue
            (lane, state, _), row = min(rows, key=lambda item: item[1]["slack"])
            print(f"{part['corner'] + ' ' + KINDS[kind] + f' lane {lane} state {state}':<34}{row['slack']:>8.1f}"
                  f"{row['depth']:>7.0f}{row['wire_share']:>7.1f}%{row['skew']:>8.1f}  {row['start']} to {row['end']}",
                  file=out)
    print(f"\n{'Worst local skew':<34}{'skew':>8}{'CRPR':>7}{'slack':>8}", file=out)
    for part in parts:
        for kind in KINDS:
            rows = [(key, row) for key, row in part["rows"].items() if key[2] == kind and row]
            if not rows:
                continue
            (lane, state, _), row = min(rows, key=lambda item: item[1]["skew"])
            print(f"{part['corner'] + ' ' + KINDS[kind] + f' lane {lane} state {state}':<34}{row['skew']:>8.1f}"
                  f"{row['crpr']:>7.1f}{row['slack']:>8.1f}", file=out)

    # List the exceptions
    print("\nExceptions of the loaded constraints, as the timer wrote them back", file=out)
    for part in parts:
        for verdict, text in part["exceptions"]:
            print(f"{part['corner']} {'MAY APPLY TO A LOOP PATH' if verdict == 'applies' else 'not on a loop path'}: "
                  f"{text}", file=out)
        if not part["exceptions"]:
            print(f"{part['corner']} none", file=out)

    # List the hold buffers on each worst path
    print("\nHold buffers on loop paths\n", file=out)
    print("Hold repair names its buffers hold<N>, and the kit's delay cells are HB*. Each row is one such\n"
          "cell on the worst path of a row above, with its cell delay. A cell is on the capture branch\n"
          "when it and every cell after it drive one pin only, so that only the capture register of the\n"
          "path sees it. Every other cell is on the shared segment, which other loop paths also use.", file=out)
    print(f"\n{'corner':<6} {'lane':>4} {'state':>5} {'path':<17} {'cell':<14} {'master':<20} {'delay':>6}  where",
          file=out)
    print(f"{'-' * 6} {'-' * 4} {'-' * 5} {'-' * 17} {'-' * 14} {'-' * 20} {'-' * 6}  {'-' * 14}", file=out)
    for part in parts:
        for lane, state, kind in expected:
            for hold in part["holds"].get((lane, state, kind), []):
                print(f"{part['corner']:<6} {lane:>4} {state:>5} {KINDS[kind]:<17} {hold['cell']:<14} "
                      f"{hold['master']:<20} {hold['delay']:>6.1f}  {BRANCHES[hold['where']]}", file=out)
    print("", file=out)
    for part in parts:
        holds = [hold for key in expected for hold in part["holds"].get(key, [])]
        paths = sum(1 for key in expected if part["holds"].get(key))
        if holds:
            capture = sum(1 for hold in holds if hold["where"] == "capture")
            print(f"{part['corner']}: {len(holds)} hold {'buffer' if len(holds) == 1 else 'buffers'} on {paths} of "
                  f"{len(expected)} loop paths, {capture} on the capture branch and {len(holds) - capture} on the "
                  "shared segment", file=out)
        else:
            print(f"{part['corner']}: no hold buffer on any loop path", file=out)

    # Append the worst paths in full
    for part in parts:
        for kind in KINDS:
            print(f"\nWorst {KINDS[kind]} path at {part['corner']}\n", file=out)
            print("\n".join(part["worst"][kind]), file=out)

    if faults:
        for fault in faults:
            print(f"fault: {fault}", file=out)
            print(f"FAIL  {fault}")
        line = f"LOOP SLACK FAIL: {len(faults)} faults over {len(expected)} paths at {', '.join(corners)}"
    else:
        worst = min(row["slack"] for part in parts for row in part["rows"].values())
        line = (f"LOOP SLACK PASS: {len(expected)} paths at {', '.join(corners)}, worst slack {worst:.1f} ps, "
                f"no exception on a loop path")
    print(f"\n{line}", file=out)
    out.close()
    print(f"wrote {args.report}")
    print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
