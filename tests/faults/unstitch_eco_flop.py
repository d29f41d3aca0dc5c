#!/usr/bin/env python3
"""Take one flop of the 1.1 ECO out of its scan chain in a netlist"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Bypass a new flop in its chain, in place, and tie its scan input low.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--flop", default=r"u_regs.lane_off[0]$_DFFE_PP_")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Find the flop's scan input and output
    escaped = "\\" + args.flop + " "
    start = text.find(escaped)
    if start < 0:
        print(f"unstitch_eco_flop: no {args.flop} in {args.netlist}")
        return 1
    end = text.index(";", start)
    cell = text[start:end]
    scan_in = re.search(r"\.SI\(([^()]+)\)", cell)
    output = re.search(r"\.QN\(([^()]+)\)", cell)
    if not scan_in or not output:
        print(f"unstitch_eco_flop: {args.flop} has no SI or QN pin")
        return 1

    # Find the next flop's scan input, behind any buffers of the link
    buffers = {}
    for match in re.finditer(r"\bBUFx\w+\s+\S+\s*\(([^;]*)\);", text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]+)\)", match.group(1)))
        buffers.setdefault(pins.get("A"), []).append(pins.get("Y"))
    nets = [output.group(1)]
    matches = []
    while nets and not matches:
        matches = [found for net in nets for found in re.finditer(r"\.SI\(" + re.escape(net) + r"\)", text)]
        nets = [after for net in nets for after in buffers.get(net, [])]
    if len(matches) != 1:
        print(f"unstitch_eco_flop: {len(matches)} scan inputs follow {output.group(1)}, expected 1")
        return 1
    pin = matches[0]
    text = text[:pin.start()] + f".SI({scan_in.group(1)})" + text[pin.end():]

    # Tie the flop's scan input low
    start = text.find(escaped)
    end = text.index(";", start)
    cell = text[start:end].replace(f".SI({scan_in.group(1)})", ".SI(1'b0)")
    text = text[:start] + cell + text[end:]
    args.netlist.write_text(text)
    print(f"unstitch_eco_flop: {args.flop} left out of its chain, which now takes {scan_in.group(1)} "
          f"past it, and its SI tied to 1'b0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
