#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist_cells import (ClockPaths, LATCH, REGISTER, CLOCK_GATE, category, check_masters, fail, flavor,
                           lanes_of, name_group, read_design, read_lef, unit_names, unit_of)

COUNTED = ["register", "latch", "logic", "clock tree buffer", "clock gate", "lockup latch"]
LEFT_OUT = ["tap", "filler", "decap", "SRAM macro"]
FUNCTION = ["register", "latch", "logic"]


class Mix:
    """Cells and area by flavor."""

    def __init__(self):
        self.cells = Counter()
        self.area = Counter()

    def add(self, flavor_name, area):
        self.cells[flavor_name] += 1
        self.area[flavor_name] += area

    @property
    def total(self):
        return sum(self.cells.values())

    def share(self, flavor_name="SLVT"):
        return 100.0 * self.cells[flavor_name] / self.total if self.total else 0.0


def table(title, rows, out):
    """Print rows of (label, Mix) with cells and area by flavor."""
    print(f"\n{title}", file=out)
    header = f"{'':<40}{'cells':>8}{'area um2':>11}"
    for name in ("RVT", "LVT", "SLVT"):
        header += f"{name:>8}{name + ' um2':>11}"
    print(header + f"{'SLVT share':>12}", file=out)
    for label, mix in rows:
        line = f"{label:<40}{mix.total:>8}{sum(mix.area.values()):>11.2f}"
        for name in ("RVT", "LVT", "SLVT"):
            line += f"{mix.cells[name]:>8}{mix.area[name]:>11.2f}"
        print(line + f"{mix.share():>11.1f}%", file=out)


def fanout_units(design, lef, cells):
    """The units whose named cells each of the given cells drives, through unnamed logic."""
    _, loads = design.drivers_and_loads(lef)
    reached = {}

    def targets(name):
        found = []
        for pin, net in design.pins[name].items():
            if lef[design.masters[name]].pins.get(pin) != "output":
                continue
            for load, _ in loads.get(net, []):
                found.append(load)
        return found

    def label(load):
        if load == "port":
            return "ports", None
        unit = unit_of(load)
        if unit:
            return unit, None
        master = design.masters[load]
        if REGISTER.match(master) or LATCH.match(master) or CLOCK_GATE.match(master) or "." in load:
            return name_group(load), None
        return None, load

    # Walk each cone once, deepest cells first
    # A cell still open on the stack adds nothing, which cuts a combinational loop.
    open_cells = set()
    for start in cells:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            if not expanded:
                if name in open_cells:
                    continue
                open_cells.add(name)
                stack.append((name, True))
                for _, inner in map(label, targets(name)):
                    if inner is not None and inner not in reached and inner not in open_cells:
                        stack.append((inner, False))
                continue
            units = set()
            for unit, inner in map(label, targets(name)):
                units |= {unit} if unit is not None else reached.get(inner, set())
            reached[name] = units
            open_cells.discard(name)
    return {name: reached[name] for name in cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of the cells and macros, once for each file")
    parser.add_argument("--limit", type=float, default=32.0,
                        help="largest SLVT share of the counted cells in percent (default 32)")
    parser.add_argument("--report", type=Path, help="write the full report to this file")
    args = parser.parse_args()

    if not args.lef:
        fail("give the kit's cell and macro LEF files with --lef")
    lef = read_lef(args.lef)
    design = read_design(args.design)
    print(f"reading {args.design} as a {design.kind}: {len(design.masters)} instances")
    check_masters(design, lef)

    # Trace the clock paths
    clocks = ClockPaths(design, lef)
    if clocks.faults:
        for fault in clocks.faults[:10]:
            print(f"clock path: {fault}")
        fail(f"{len(clocks.faults)} clock pins could not be traced to a port")
    print(f"traced {len(clocks.roots)} clock pins, {len(clocks.tree)} clock tree buffers")

    # Sort every instance into exactly one category
    by_category = defaultdict(Mix)
    by_unit = defaultdict(Mix)
    no_unit = defaultdict(Mix)
    unnamed_logic = []
    unknown = Counter()
    for name, master in design.masters.items():
        kind = category(name, master, lef, clocks)
        area = lef[master].area
        if kind in LEFT_OUT:
            by_category[kind].add("none", area)
            continue
        vt = flavor(master)
        if vt is None:
            unknown[master] += 1
            continue
        by_category[kind].add(vt, area)
        unit = unit_of(name)
        if unit:
            by_unit[unit].add(vt, area)
        else:
            no_unit[name_group(name)].add(vt, area)
            if kind == "logic":
                unnamed_logic.append(name)
    if unknown:
        for master, count in unknown.most_common():
            print(f"unknown flavor: {master} ({count})")
        fail("cells of unknown flavor")
    counted = Mix()
    function = Mix()
    for kind in COUNTED:
        for vt in ("RVT", "LVT", "SLVT"):
            counted.cells[vt] += by_category[kind].cells[vt]
            counted.area[vt] += by_category[kind].area[vt]
            if kind in FUNCTION:
                function.cells[vt] += by_category[kind].cells[vt]
                function.area[vt] += by_category[kind].area[vt]
    if counted.total == 0:
        fail("no standard cells found")

    # Attribute the unnamed logic by its fan-out
    print(f"attributing {len(unnamed_logic)} unnamed logic cells by their fan-out")
    attributed = defaultdict(Mix)
    for name, units in fanout_units(design, lef, unnamed_logic).items():
        if not units:
            label = "reaches no load"
        elif len(units) == 1:
            label = next(iter(units))
        elif len(units) < 5:
            label = f"shared by {len(units)} units"
        else:
            label = "shared by 5 or more units"
        attributed[label].add(flavor(design.masters[name]), lef[design.masters[name]].area)

    # Print the mix
    out = args.report.open("w") if args.report else sys.stdout
    units = unit_names(lanes_of(design.masters))
    slvt = counted.share()
    print(f"Vt mix of {args.design}, from scripts/check_vt_mix.py, cell areas from the kit's LEF", file=out)
    print(f"{len(design.masters)} instances read, each counted once in exactly one category", file=out)
    table("Counted in the SLVT share: every standard cell but taps, fillers and decaps",
          [(kind, by_category[kind]) for kind in COUNTED] + [("total", counted)], out)
    print(f"\n{'Left out':<40}{'cells':>8}{'area um2':>11}", file=out)
    for kind in LEFT_OUT:
        print(f"{kind:<40}{by_category[kind].total:>8}{sum(by_category[kind].area.values()):>11.2f}", file=out)
    if design.kind == "netlist":
        print("The final netlist is written without fill, so fillers show only in a DEF.", file=out)
    table("By unit, from the instance's hierarchical name (counted cells)",
          [(unit, by_unit[unit]) for unit in units if unit in by_unit] +
          [("no unit", sum_mix(no_unit.values()))], out)
    table("No unit, by name (the top instance, clkbuf_* for the tree builder's cells, else N for numbers)",
          sorted(no_unit.items(), key=lambda item: -item[1].total), out)
    print("\nSynthesis leaves its logic cells unnamed, so the unit of a name covers registers, clock gates\n"
          "and kept cells. The table below gives each unnamed logic cell the unit of the named cells that\n"
          "its output cone reaches, through other unnamed logic. It is an attribution, not a hierarchy.\n"
          "A cone that ends only on nets without a load is listed as reaching no load.", file=out)
    table("Unnamed logic, by the unit its fan-out reaches",
          sorted(attributed.items(), key=lambda item: -item[1].total), out)
    print(f"\nSLVT share of the counted cells: {slvt:.2f}% ({counted.cells['SLVT']} of {counted.total}), "
          f"limit {args.limit:.1f}%", file=out)
    print(f"SLVT share of registers, latches and logic alone: {function.share():.2f}% "
          f"({function.cells['SLVT']} of {function.total})", file=out)
    verdict = "FAIL" if slvt > args.limit else "PASS"
    relation = "above" if slvt > args.limit else "at most"
    line = f"VT MIX {verdict}: SLVT is {slvt:.1f}% of the cells, {relation} {args.limit:.1f}%"
    print(line, file=out)
    if args.report:
        out.close()
        print(f"wrote {args.report}")

    # Print the summary
    print(f"{'flavor':<8}{'cells':>9}{'share':>9}{'area um2':>12}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:<8}{counted.cells[name]:>9}{counted.share(name):>8.1f}%{counted.area[name]:>12.2f}")
    print(f"{'total':<8}{counted.total:>9}{100.0:>8.1f}%{sum(counted.area.values()):>12.2f}")
    print("left out: " + ", ".join(f"{by_category[kind].total} {kind}s" for kind in LEFT_OUT))
    print(line)
    return 1 if slvt > args.limit else 0


def sum_mix(mixes):
    total = Mix()
    for mix in mixes:
        total.cells.update(mix.cells)
        total.area.update(mix.area)
    return total


if __name__ == "__main__":
    sys.exit(main())
