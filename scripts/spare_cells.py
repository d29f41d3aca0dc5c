#!/usr/bin/env python3
"""Spare cell table of a placed DEF."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_NAME, parse_regions, region_at
from pin_table import DefError, list_table

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_spares(text, units):
    """Spare cells of the COMPONENTS section as (region, cluster, kind, name, master, x, y)."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise DefError("no COMPONENTS section")
    spares = []
    for line in section.group(1).splitlines():
        if not re.match(r"\s*-\s+spare_", line):
            continue
        match = COMPONENT.match(line)
        name = SPARE_NAME.match(match.group(1)) if match else None
        if name is None:
            raise DefError(f"unreadable spare cell line '{line.strip()[:80]}'")
        spares.append((name.group(1), int(name.group(2)), name.group(3), match.group(1), match.group(2),
                       int(match.group(3)) / units, int(match.group(4)) / units))
    return spares


def spare_inputs(text):
    """Nets on the input pins of spare cells, by cell and pin, from the NETS section."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise DefError("no NETS section")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for cell, pin in re.findall(r"\(\s*(spare_\S+)\s+(\w+)\s*\)", entry.split("+ ROUTED")[0]):
            pins[(cell, pin)] = net
    return pins


def read_used(path):
    """Spare cells named in the ECO's spare table, with the net each one drives."""
    used = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise DefError(f"{path}: row with {len(fields)} fields")
        used[fields[0]] = fields[1]
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path, help="reStructuredText file to write")
    parser.add_argument("--used", type=Path, help="spare table of an ECO; its cells are marked and checked")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"spare_cells: {args.def_file} does not exist")
    data = args.def_file.read_bytes()
    digest = hashlib.sha256(data).hexdigest()
    text = data.decode("utf-8", "replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not design or not units:
        sys.exit(f"spare_cells: {args.def_file} has no DESIGN or UNITS statement")
    design = design.group(1)
    units = int(units.group(1))
    try:
        regions = parse_regions(text, units)
        if not regions:
            raise DefError("no REGIONS section")
        spares = read_spares(text, units)
        used = read_used(args.used) if args.used else None
        inputs = spare_inputs(text) if args.used else {}
    except DefError as error:
        sys.exit(f"spare_cells: {args.def_file}: {error}")
    if not spares:
        sys.exit(f"spare_cells: {args.def_file} holds no spare cells")
    print(f"spare_cells: read {len(spares)} spare cells and {len(regions)} regions of {design} from {args.def_file}")

    # Check that the table's cells are the ones in use
    # A spare is in use when an input other than its clock and scan pins leaves the
    # cluster's tie net.
    if used is not None:
        names = {spare[3] for spare in spares}
        in_use = set()
        for (cell, pin), net in inputs.items():
            if pin in ("CLK", "SE", "SI", "QN", "Y") or cell.endswith("_tie"):
                continue
            if not re.fullmatch(r"spare_\w+_low", net):
                in_use.add(cell)
        unknown = sorted(set(used) - names)
        if unknown:
            sys.exit(f"spare_cells: the spare table names cells the layout lacks: {', '.join(unknown)}")
        if in_use != set(used):
            extra = sorted(in_use - set(used))
            missing = sorted(set(used) - in_use)
            sys.exit(f"spare_cells: cells in use and the spare table differ (in use only: {', '.join(extra) or 'none'};"
                     f" table only: {', '.join(missing) or 'none'})")
        print(f"spare_cells: {len(in_use)} spare cells in use, as the spare table lists")

    # Sort by cluster, tie cell first
    rows = []
    counts = {name: 0 for name in regions}
    astray = []
    for region, cluster, kind, name, master, x, y in sorted(spares, key=lambda s: (s[0], s[1], s[2] != "tie", s[2])):
        where = region_at((x, y), regions)
        if where != region:
            astray.append(f"{name} at ({x:.3f} {y:.3f}) in {where}")
        counts[where] = counts.get(where, 0) + 1
        row = [f"``{name}``", master, f"{x:.3f}", f"{y:.3f}", where or "none"]
        if used is not None:
            row.append(f"``{used[name]}``" if name in used and used[name] != "-" else ("yes" if name in used else ""))
        rows.append(row)
    clusters = {(spare[0], spare[1]) for spare in spares}
    for region, count in counts.items():
        print(f"spare_cells: {count:4d} cells in {region}")
    if astray:
        sys.exit(f"spare_cells: {len(astray)} cells stand outside the region of their name, "
                 f"for example {', '.join(astray[:3])}")

    # Write the table
    per_region = ", ".join(f"{count} in {region}" for region, count in counts.items())
    lines = [
        f".. Generated by scripts/spare_cells.py from {args.def_file} (design {design},",
        f"   DEF sha256 {digest}). Do not edit, run the script again.",
        "",
        f"The layout holds {len(spares)} spare cells in {len(clusters)} clusters ({per_region}), "
        "listed by their lower-left corners.",
        "",
    ]
    header = ["Name", "Cell", "x (um)", "y (um)", "Region"]
    if used is not None:
        lines[-1:-1] = [f"{len(used)} of them are in use, each marked with the net it drives (a flop keeps its "
                        "scan-chain net)."]
        header.append("In use")
    lines += list_table(header, rows)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"spare_cells: wrote {args.out}")


if __name__ == "__main__":
    main()
