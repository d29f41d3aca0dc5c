#!/usr/bin/env python3
"""Supply feed points at the assumed bump sites, as TOML lines for the layout configuration."""

import argparse
import pathlib
import re

PAD = 16.0
PITCH = 50.0
POINTS_ALONG = (-6.0, 0.0, 6.0)


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer, as (x, y0, y1) in microns."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        for x0, y0, x1, y1 in re.findall(
                rf"\b{layer} \d+ \+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
            x1 = x0 if x1 == "*" else x1
            if x0 == x1:
                straps.setdefault(match.group(1), []).append(
                    (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return straps


def inside_die(die, x, y):
    """Whether a point lies inside the L-shaped die polygon (ray casting)."""
    inside = False
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    straps = read_straps(args.def_file, args.layer)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)

    # VDD bumps sit on a 50 um grid and VSS bumps on the same grid moved half a pitch each way
    offsets = {"VDD": (PITCH / 2, PITCH / 2), "VSS": (PITCH, PITCH)}
    for net, (x_start, y_start) in offsets.items():
        points = []
        pads = 0
        y = y_start
        while y < height:
            x = x_start
            while x < width:
                corners = [(x + dx, y + dy) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2)]
                if all(inside_die(die, cx, cy) for cx, cy in corners):
                    pads += 1
                    under = [s for s in straps[net] if abs(s[0] - x) <= PAD / 2 and s[1] <= y <= s[2]]
                    if not under:
                        raise SystemExit(f"no {net} strap on {args.layer} under the pad at ({x:.1f}, {y:.1f})")
                    for strap in under:
                        points += [(strap[0], y + dy) for dy in POINTS_ALONG if strap[1] <= y + dy <= strap[2]]
                x += PITCH
            y += PITCH
        print(f"# {net}: {pads} pads, {len(points)} points")
        listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
