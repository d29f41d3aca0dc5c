#!/usr/bin/env python3
"""deliberate test bug: moves LVT logic cells of the final netlist to SLVT until SLVT is 40% of the cells."""

import re
import sys
from pathlib import Path

NETLIST = Path("build/final/bistort_dqe.v")
SHARE = 0.40

# Count the cells by flavor
text = NETLIST.read_text()
masters = re.findall(r"^ (\w+)_ASAP7_75t_(L|SL) ", text, re.M)
slvt = sum(1 for _, suffix in masters if suffix == "SL")
needed = int(SHARE * len(masters)) - slvt
if needed <= 0:
    sys.exit(f"slvt_over_limit: SLVT is already {slvt} of {len(masters)} cells")

# Swap the first LVT logic cells
swapped = 0


def swap(match):
    global swapped
    if swapped >= needed or re.match(r"(TAPCELL|FILLER|DECAP|DFF|SDF|DLL|DHL|ICG)", match.group(1)):
        return match.group(0)
    swapped += 1
    return f" {match.group(1)}_ASAP7_75t_SL "


text = re.sub(r"^ (\w+)_ASAP7_75t_L ", swap, text, flags=re.M)
NETLIST.write_text(text)
print(f"slvt_over_limit: moved {swapped} LVT cells of {NETLIST} to SLVT")
