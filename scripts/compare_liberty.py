#!/usr/bin/env python3
"""Largest change of each pin's timing between two Liberty views of the block."""

import argparse
import pathlib
import re
import sys


def read_pins(path):
    """Values of every table and attribute under each pin, keyed by pin and place."""
    pins = {}
    stack = []
    pin = None
    counter = {}
    text = re.sub(r"\\\s*\n", " ", path.read_text())
    for line in text.splitlines():
        text = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip('"')
            stack.append((kind, name, pin))
            if kind in ("pin", "bus"):
                pin = name
                pins.setdefault(pin, {})
                counter = {}
            continue
        if text.startswith("}"):
            if stack:
                _, _, pin = stack.pop()
            continue
        if pin is None:
            continue
        values = re.match(r"(values|rise_capacitance|fall_capacitance|capacitance)\s*[(:]\s*(.*?)\)?\s*;?\s*\\?$", text)
        if values:
            # Templates are numbered per view, and a rebuilt view may number them otherwise.
            place = "/".join(f"{kind}({re.sub(r'^template_[0-9]+$', 'template', name)})"
                             for kind, name, _ in stack[1:]) + "/" + values.group(1)
            count = counter.get(place, 0)
            counter[place] = count + 1
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values.group(2))]
            pins[pin][f"{place}#{count}"] = numbers
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    parser.add_argument("--top", type=int, default=10, help="pins to list, largest change first")
    args = parser.parse_args()
    for path in (args.before, args.after):
        if not path.is_file():
            print(f"compare_liberty: {path} does not exist")
            return 1

    before = read_pins(args.before)
    after = read_pins(args.after)
    print(f"read {len(before)} pins from {args.before}, {len(after)} from {args.after}", flush=True)
    if not before or not after:
        print("compare_liberty: a view has no pins")
        return 1
    if sorted(before) != sorted(after):
        print(f"pins differ: only before {sorted(set(before) - set(after))}, only after {sorted(set(after) - set(before))}")
        return 1

    # Largest change of any table entry of each pin
    changes = []
    reshaped = []
    for pin in sorted(before):
        if sorted(before[pin]) != sorted(after[pin]):
            print(f"pin {pin}: the timing groups differ")
            return 1
        # A table on other axes holds other points, so its pin is listed apart.
        if any(len(old) != len(after[pin][place]) for place, old in before[pin].items()):
            reshaped.append(pin)
            continue
        largest = 0.0
        for place, old in before[pin].items():
            for a, b in zip(old, after[pin][place]):
                largest = max(largest, abs(a - b))
        changes.append((largest, pin))
    changes.sort(reverse=True)
    print(f"{'pin':<20} largest change (library units)")
    for largest, pin in changes[:args.top]:
        print(f"{pin:<20} {largest:.3f}")
    unchanged = sum(1 for largest, _ in changes if largest == 0.0)
    print(f"{unchanged} of {len(changes)} pins unchanged")
    if reshaped:
        print(f"{len(reshaped)} pins with tables on other axes, not compared: {', '.join(reshaped[:8])}"
              f"{' and more' if len(reshaped) > 8 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
