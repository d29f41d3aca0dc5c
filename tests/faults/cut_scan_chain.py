#!/usr/bin/env python3
"""Cut a scan chain in a netlist"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of the middle scan flop low, in place.")
    parser.add_argument("netlist", type=pathlib.Path)
    args = parser.parse_args()

    # Find the scan inputs
    text = args.netlist.read_text()
    pins = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    if not pins:
        print(f"cut_scan_chain: no scan input in {args.netlist}")
        return 1

    # Tie the middle one low
    pin = pins[len(pins) // 2]
    start = text.rfind("\n", 0, text.rfind("(.", 0, pin.start())) + 1
    instance = text[start:pin.start()].split()[1]
    args.netlist.write_text(text[:pin.start(1)] + "1'b0" + text[pin.end(1):])
    print(f"cut_scan_chain: {instance} takes 1'b0 instead of {pin.group(1)} on SI, "
          f"flop {len(pins) // 2} of {len(pins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
