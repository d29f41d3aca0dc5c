#!/usr/bin/env python3
"""Clock gating of the registers and the workload's power split."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from netlist_cells import (ClockPaths, REGISTER, category, check_masters, fail, lanes_of, name_group, read_design,
                           read_lef, unit_names, unit_of)

POWER_GROUPS = {
    "clock gate": "clock tree", "clock tree buffer": "clock tree",
    "register": "registers", "latch": "registers", "lockup latch": "registers",
    "logic": "logic", "SRAM macro": "macros",
    "tap": "taps", "filler": "taps", "decap": "taps",
}
SPLIT = ["clock tree", "registers", "logic", "macros", "taps"]


def read_power(tsv_path, groups_path):
    """Power of each cell in W, and the header lines and groups of the timing run."""
    for path in (tsv_path, groups_path):
        if not path.is_file():
            fail(f"{path} does not exist, the power run did not finish")
    cells = {}
    lines = tsv_path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "master"]:
        fail(f"{tsv_path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            cells[fields[0]] = (fields[1], *map(float, fields[2:6]))
        except ValueError:
            fail(f"{tsv_path}:{number}: line not understood: {line[:80]}")
    text = groups_path.read_text()
    header = dict(line.split("\t", 1) for line in text.splitlines() if re.match(r"^(corner|activity|pins)\t", line))
    if set(header) != {"corner", "activity", "pins"}:
        fail(f"{groups_path} lacks its corner, activity or pin count")
    try:
        groups = json.loads(text[text.index("{"):])
    except ValueError:
        fail(f"{groups_path} holds no readable power groups")
    return cells, header, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist of the routed layout")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of the cells and macros, once for each file")
    parser.add_argument("--power", type=Path, required=True, help="power of each cell, from the power run")
    parser.add_argument("--groups", type=Path, required=True, help="header and groups of the power run")
    parser.add_argument("--limits", type=Path, required=True, help="specification limits with the macro power")
    parser.add_argument("--report", type=Path, required=True, help="report to write")
    args = parser.parse_args()

    if not args.lef:
        fail("give the kit's cell and macro LEF files with --lef")
    lef = read_lef(args.lef)
    design = read_design(args.netlist)
    print(f"reading {args.netlist}: {len(design.masters)} instances")
    check_masters(design, lef)
    clocks = ClockPaths(design, lef)
    if clocks.faults:
        for fault in clocks.faults[:10]:
            print(f"clock path: {fault}")
        fail(f"{len(clocks.faults)} clock pins could not be traced to a port")

    # Sort the registers by unit and gate
    units = defaultdict(Counter)
    gates = defaultdict(set)
    ungated = defaultdict(Counter)
    roots = Counter()
    for name, master in design.masters.items():
        if not REGISTER.match(master):
            continue
        unit = unit_of(name) or name_group(name)
        gated = bool(clocks.gates[name])
        units[unit]["registers"] += 1
        units[unit]["gated"] += gated
        roots[(clocks.roots[name], gated)] += 1
        gates[unit].update(clocks.gates[name])
        if not gated:
            units[unit]["enable"] += "$_DFFE_" in name
            ungated[unit][re.sub(r"\[\d+\]", "[N]", name)] += 1
    total = sum(units.values(), Counter())
    if total["registers"] == 0:
        fail("no registers found")
    print(f"traced {total['registers']} registers, {total['gated']} behind a clock gate")

    # Add up the power by group
    power, header, groups = read_power(args.power, args.groups)
    missing = sorted(set(design.masters) - set(power))
    extra = sorted(set(power) - set(design.masters))
    if missing or extra:
        fail(f"the power run and the netlist differ: {len(missing)} cells without power, first {missing[:3]}, "
             f"{len(extra)} cells not in the netlist, first {extra[:3]}")
    split = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    members = Counter()
    for name, master in design.masters.items():
        group = POWER_GROUPS[category(name, master, lef, clocks)]
        members[group] += 1
        split[group] = [total_w + value for total_w, value in zip(split[group], power[name][1:])]
    summed = sum(values[3] for values in split.values())
    timer_total = groups.get("Total", {}).get("total")
    if timer_total is None or abs(summed - timer_total) > 0.005 * timer_total:
        fail(f"the cells add up to {summed * 1e3:.3f} mW, the timer's total is {timer_total}")

    # Add the specification's macro power
    limits = tomllib.loads(args.limits.read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    macro_counts = Counter(master for master in design.masters.values() if lef[master].kind.startswith("BLOCK"))
    added_mw = sum(macro_mw.get(master, 0.0) * count for master, count in macro_counts.items())

    # Write the report
    out = args.report.open("w")
    print("Clock gating and power split", file=out)
    print(f"\nRegisters of {args.netlist} behind a clock gate (scripts/report_clock_gating.py). Each register's\n"
          "clock pin is traced back through the tree's buffers and inverters to its port, noting every\n"
          "clock gate on the way. A register counts as gated when one or more gates lie on that path. The\n"
          "unit comes from the register's hierarchical name. 'With enable' counts ungated registers whose\n"
          "name ends in $_DFFE_, which synthesis built with a hold mux for their load enable.", file=out)
    print(f"\n{'unit':<36}{'registers':>10}{'gated':>7}{'ungated':>8}{'with enable':>12}{'gated share':>12}"
          f"{'gates':>6}  flag", file=out)
    order = [unit for unit in unit_names(lanes_of(design.masters)) if unit in units]
    order += sorted(unit for unit in units if unit not in order)
    flagged = []
    for unit in order + ["total"]:
        counts = total if unit == "total" else units[unit]
        share = 100.0 * counts["gated"] / counts["registers"]
        missing_gates = counts["registers"] - counts["gated"]
        flag = ""
        if unit != "total" and missing_gates:
            flag = "UNGATED" if counts["gated"] == 0 else "partly gated"
            flagged.append(unit)
        gate_count = len(set().union(*gates.values())) if unit == "total" else len(gates[unit])
        print(f"{unit:<36}{counts['registers']:>10}{counts['gated']:>7}{missing_gates:>8}{counts['enable']:>12}"
              f"{share:>11.1f}%{gate_count:>6}  {flag}", file=out)
    print(f"\n{'By clock port':<36}{'registers':>10}{'gated':>7}", file=out)
    for root in sorted({root for root, _ in roots}, key=str):
        print(f"{str(root):<36}{roots[(root, True)] + roots[(root, False)]:>10}{roots[(root, True)]:>7}", file=out)

    print("\nUngated registers of each flagged unit, by name with N for the indices", file=out)
    for unit in flagged:
        print(f"{unit}:", file=out)
        for name, count in ungated[unit].most_common(8):
            print(f"  {count:>5}  {name}", file=out)
        if len(ungated[unit]) > 8:
            print(f"  {sum(ungated[unit].values()) - sum(c for _, c in ungated[unit].most_common(8)):>5}  "
                  f"in {len(ungated[unit]) - 8} more names", file=out)

    print(f"\nPower split of the workload at {header['corner']}, on the routed layout with its parasitics, with the\n"
          f"activity that the sign-off workload run left in {header['activity']}\n"
          f"({header['pins'].split()[1]} of {header['pins'].split()[0]} pins annotated; scripts/report_power_split.tcl).\n"
          "The clock tree holds its buffers, inverters and clock gates. Registers hold the flip-flops and\n"
          "the lockup latch, with the internal power of their clock pins. Switching power is booked to the\n"
          "cell that drives the net.", file=out)
    print(f"\n{'group':<44}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'total mW':>10}{'share':>8}",
          file=out)
    grand = summed * 1e3 + added_mw
    for group in SPLIT:
        internal, switching, leakage, group_total = (value * 1e3 for value in split[group])
        print(f"{group:<44}{members[group]:>8}{internal:>10.3f}{switching:>10.3f}{leakage:>9.3f}{group_total:>10.3f}"
              f"{100.0 * group_total / grand:>7.1f}%", file=out)
    added = " + ".join(f"{count} x {macro_mw.get(master, 0.0):.1f} mW" for master, count in sorted(macro_counts.items()))
    print(f"{'macros, added by the specification':<44}{sum(macro_counts.values()):>8}{'':>10}{'':>10}{'':>9}"
          f"{added_mw:>10.3f}{100.0 * added_mw / grand:>7.1f}%", file=out)
    print(f"{'total':<44}{len(design.masters):>8}{'':>10}{'':>10}{'':>9}{grand:>10.3f}{100.0:>7.1f}%", file=out)
    print(f"\nThe macros' Liberty views give {split['macros'][3] * 1e3:.3f} mW. The specification adds its own figure to\n"
          f"each macro instance ({added}), as sign-off's power check does.", file=out)
    timer = ", ".join(f"{name.lower()} {values['total'] * 1e3:.3f}" for name, values in groups.items() if name != "Total")
    print(f"The timer's own groups, in mW: {timer}; total {timer_total * 1e3:.3f}.", file=out)

    line = (f"CLOCK GATING REPORT PASS: {100.0 * total['gated'] / total['registers']:.1f}% of "
            f"{total['registers']} registers gated, {len(flagged)} units with ungated registers, "
            f"{grand:.1f} mW at {header['corner']}")
    print(f"\n{line}", file=out)
    out.close()
    print(f"wrote {args.report}")
    if flagged:
        print("units with ungated registers: " + ", ".join(flagged))
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
