#!/usr/bin/env python3
# Synthesis hints fitted to an ECO netlist

# The equivalence checker reads the synthesis stages only as hints. Its register
# ladder (ladder.txt) says which source registers synthesis kept and where, so an
# ECO netlist that holds a register in a spare flop, or keeps another subset of
# equal or unread bits, needs the ladder's rows to say so.

import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the synthesis stages with the register ladder fitted to a netlist.")
parser.add_argument("stages", help="synthesis stages folder")
parser.add_argument("netlist", help="final netlist")
parser.add_argument("target", help="new hints folder")
parser.add_argument("--register", action="append", default=[], metavar="SOURCE=INSTANCE",
                    help="RTL register held by an instance of another name")
parser.add_argument("--free-array", action="append", default=[], metavar="PREFIX",
                    help="registers whose kept bits may differ from the ladder")
options = parser.parse_args()

stages = Path(options.stages).resolve(strict=True)
target = Path(options.target).resolve()
renames = dict(item.split("=", 1) for item in options.register)

# Collect the netlist's flip-flops
text = Path(options.netlist).read_text()
flops = {}
for cell, name in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    if "DF" in cell:
        flops[name.lstrip("\\")] = cell
print(f"{len(flops)} flip-flops in {options.netlist}")

# Check each row against the netlist
rows = (stages / "ladder.txt").read_text().splitlines()
changed = []
faults = []
for index, row in enumerate(rows):
    fields = row.split("\t")
    if row.startswith(("#", "stage\t", "array\t")) or len(fields) != 6:
        continue
    source, fate, instance = fields[0], fields[1], fields[2]
    free = any(source.startswith(prefix) for prefix in options.free_array)
    if source in renames:
        new_instance = renames[source]
        if new_instance not in flops:
            faults.append(f"{new_instance} is no flip-flop of the netlist")
            continue
        fields[1:] = ["kept", new_instance, "QN", "inverted", "-"]
    elif fate == "kept" and instance not in flops:
        if not free:
            faults.append(f"{source}: {instance} is missing")
            continue
        fields[1:] = ["removed", "-", "-", "-", "unused"]
    elif fate == "removed":
        present = [name for name in flops if name.startswith(source + "$_")]
        if not present:
            continue
        if not free:
            faults.append(f"{source}: removed, but the netlist has {present[0]}")
            continue
        fields[1:] = ["kept", present[0], "QN", "inverted", "-"]
    else:
        continue
    new_row = "\t".join(fields)
    if new_row != row:
        changed.append((row, new_row))
        rows[index] = new_row

# Stop on rows that no rule covers
if faults:
    for fault in faults:
        print("FAULT", fault)
    sys.exit(f"{len(faults)} rows do not fit the netlist")

# Check the flip-flops that take QN
for old, new in changed:
    instance = new.split("\t")[2]
    if instance != "-" and not flops[instance].startswith(("SDFH", "DFFHQN")):
        sys.exit(f"{instance} is a {flops[instance]}, which has no lone QN")

# Copy the stages with the new ladder
if target.exists():
    sys.exit(f"{target} exists")
shutil.copytree(stages, target, symlinks=False)
print(f"copied {stages} to {target}")
(target / "ladder.txt").write_text("\n".join(rows) + "\n")
for old, new in changed:
    print("was ", old)
    print("now ", new)
print(f"{len(changed)} rows changed in {target / 'ladder.txt'}")
