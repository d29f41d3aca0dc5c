#!/usr/bin/env python3
"""Cut the notch of the L-shaped die out of the abstract's obstructions."""

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def die_polygon(def_path):
    text = def_path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not area:
        sys.exit(f"trim_abstract: {def_path} has no UNITS or DIEAREA")
    points = [(int(x) / float(units.group(1)), int(y) / float(units.group(1)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    return points


def notch_of(points):
    """The cut-away corner of an L, as (x0, y0, x1, y1)."""
    if len(points) != 6:
        sys.exit(f"trim_abstract: the die is not an L ({len(points)} corners)")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        sys.exit("trim_abstract: the die is not an L")
    for corner in [(xs[2], ys[2]), (xs[0], ys[2]), (xs[2], ys[0]), (xs[0], ys[0])]:
        if corner not in points:
            x0 = xs[1] if corner[0] == xs[2] else xs[0]
            x1 = xs[2] if corner[0] == xs[2] else xs[1]
            y0 = ys[1] if corner[1] == ys[2] else ys[0]
            y1 = ys[2] if corner[1] == ys[2] else ys[1]
            return (x0, y0, x1, y1)
    sys.exit("trim_abstract: no corner of the bounding box is cut away")


def clip(rect, notch):
    """Pieces of a rectangle outside the notch."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if y1 > ny1:
        pieces.append((x0, ny1, x1, y1))
    low, high = max(y0, ny0), min(y1, ny1)
    if x0 < nx0:
        pieces.append((x0, low, nx0, high))
    if x1 > nx1:
        pieces.append((nx1, low, x1, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("def_file", type=pathlib.Path)
    args = parser.parse_args()

    notch = notch_of(die_polygon(args.def_file))
    print(f"notch {notch[0]:.3f} {notch[1]:.3f} {notch[2]:.3f} {notch[3]:.3f}", flush=True)

    # Rewrite the obstruction rectangles, leaving pins and the header alone
    lines = args.lef.read_text().splitlines()
    out = []
    in_obstructions = False
    kept = cut = dropped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif in_obstructions and stripped == "END":
            in_obstructions = False
        match = RECT.match(line) if in_obstructions else None
        if not match:
            out.append(line)
            continue
        rect = tuple(float(match.group(i)) for i in range(2, 6))
        pieces = clip(rect, notch)
        if pieces == [rect]:
            kept += 1
            out.append(line)
            continue
        if pieces:
            cut += 1
        else:
            dropped += 1
        for piece in pieces:
            out.append(f"{match.group(1)}{piece[0]:g} {piece[1]:g} {piece[2]:g} {piece[3]:g} ;")
    if kept + cut + dropped == 0:
        sys.exit(f"trim_abstract: {args.lef} has no obstruction rectangles")
    args.lef.write_text("\n".join(out) + "\n")
    print(f"obstructions: {kept} kept, {cut} cut back to the L, {dropped} inside the notch dropped")


if __name__ == "__main__":
    main()
