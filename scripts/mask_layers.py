#!/usr/bin/env python3
"""Mask layers of a layout ECO."""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"(M[1-9]|Pad)$")
VIA = re.compile(r"V[0-9]$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
NO_MASK = {"BOUNDARY", "DIEAREA", "Die Area"}
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
TILE_UM = 10.0
MAX_THREADS = 4

CLASS_NOTES = [
    "M1 to M9 and Pad are metal, V0 to V9 are vias and every other layer is base.",
    "Pin, label, net and blockage datatypes take the class of their layer, so a pin shape on M4 is part of the M4 mask.",
    "Text objects make no mask. They are compared apart by string and position, listed under labels, and never set the exit status.",
    "BOUNDARY and the die area make no mask but stay base, so a change there still fails.",
    "A layer that the layer map does not name is base. A datatype that it does not name takes the class of its layer number.",
]


class CannotCompare(Exception):
    pass


class LayerMap:
    """Names of the kit's layers by layer and datatype."""

    def __init__(self, platform):
        self.names = {}
        self.sources = []
        properties = platform / "KLayout" / "asap7.lyp"
        technology = platform / "KLayout" / "asap7.lyt"
        try:
            self.read_properties(properties)
            self.read_technology(technology)
        except (OSError, ElementTree.ParseError) as error:
            raise CannotCompare(f"cannot read the layer map: {error}") from error
        if not self.names:
            raise CannotCompare(f"the layer map in {properties} names no layer")
        self.numbers = {}
        for (layer, datatype), name in sorted(self.names.items()):
            if datatype == 0 or layer not in self.numbers:
                self.numbers[layer] = mask_name(name)

    def read_properties(self, path):
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            # Drop the layer number that the kit's names begin with
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if name and match:
                self.names.setdefault((int(match.group(1)), int(match.group(2))), name)
        self.sources.append(str(path))

    def read_technology(self, path):
        # Take names the properties file lacks from the DEF reader's map (DIEAREA is only there)
        text = ElementTree.parse(path).getroot().findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            self.names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
        self.sources.append(str(path))

    def describe(self, layer, datatype):
        """Return name, mask, class and how the map names the layer."""
        if (layer, datatype) in self.names:
            name = self.names[(layer, datatype)]
            mask, named = mask_name(name), "named"
        elif layer in self.numbers:
            mask = self.numbers[layer]
            name, named = f"{mask} datatype {datatype}", "datatype not in the map"
        else:
            name, mask, named = "(not in the layer map)", f"{layer}/{datatype}", "layer not in the map"
        if METAL.match(mask):
            kind = "metal"
        elif VIA.match(mask):
            kind = "via"
        else:
            kind = "base"
        return name, mask, kind, named


def mask_name(name):
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        words = words[:-1]
    return " ".join(words)


class LayerResult:
    def __init__(self, key, name, mask, kind, named):
        self.key = key
        self.name = name
        self.mask = mask
        self.kind = kind
        self.named = named
        self.shapes = [False, False]
        self.labels = [0, 0]
        self.area = 0.0
        self.pieces = 0
        self.only_old = Counter()
        self.only_new = Counter()

    @property
    def text_only(self):
        return not any(self.shapes) and any(self.labels)

    @property
    def no_mask(self):
        return self.mask in NO_MASK or self.text_only

    @property
    def differs(self):
        return self.pieces > 0

    @property
    def labels_differ(self):
        return bool(self.only_old or self.only_new)

    @property
    def label(self):
        return f"{self.key[0]}/{self.key[1]}"

    def content(self):
        parts = []
        if any(self.shapes):
            parts.append("shapes")
        if any(self.labels):
            parts.append("labels")
        return " and ".join(parts) or "empty"


def progress(message):
    print(message, flush=True)


def read_layout(path, role):
    progress(f"reading {role} {path}")
    started = time.time()
    if not Path(path).is_file():
        raise CannotCompare(f"cannot read {role} {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotCompare(f"cannot read {role} {path}: {error}") from error
    if layout.cells() == 0:
        raise CannotCompare(f"cannot read {role} {path}: no cell in the file")
    progress(f"  {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
             f"grid {layout.dbu:g} um, {time.time() - started:.1f} s")
    return layout


def pick_top(old, new, wanted):
    old_tops = sorted(cell.name for cell in old.top_cells())
    new_tops = sorted(cell.name for cell in new.top_cells())
    if wanted:
        missing = [role for role, layout in (("OLD", old), ("NEW", new)) if not layout.has_cell(wanted)]
        if missing:
            raise CannotCompare(f"cell {wanted} is not in {' and '.join(missing)}")
        return wanted
    common = sorted(set(old_tops) & set(new_tops))
    if len(common) == 1:
        return common[0]
    if not common:
        raise CannotCompare(f"top cells differ: OLD has {', '.join(old_tops)}, NEW has {', '.join(new_tops)}")
    raise CannotCompare(f"several top cells in both files ({', '.join(common)}), name one with --top")


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(layer, datatype))
    return index


def shape_iterator(cell, index, window, flags):
    if window is None:
        iterator = cell.begin_shapes_rec(index)
    else:
        iterator = cell.begin_shapes_rec_overlapping(index, window)
    iterator.shape_flags = flags
    return iterator


def xor_area(tops, indexes, frame, window, grid, threads, title):
    """Return XOR area in um2 and merged piece count of one layer."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = grid
    processor.frame = frame
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("old", shape_iterator(tops[0], indexes[0], None, GEOMETRY))
    processor.input("new", shape_iterator(tops[1], indexes[1], None, GEOMETRY))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, (old ^ new) & _tile)")
    processor.execute(title)
    if window is not None:
        difference &= db.Region(window.to_itype(grid))
    difference.merge()
    return difference.area() * grid * grid, difference.count()


def label_counts(layout, top, index, window, grid):
    texts = db.Texts(shape_iterator(top, index, window, db.Shapes.STexts))
    scale = layout.dbu / grid
    return Counter((text.string, round(text.x * scale), round(text.y * scale)) for text in texts.each())


def holds(top, index, window, flags):
    """Tell whether the flattened top holds shapes of a kind on a layer."""
    layout = top.layout()
    if not any(next(iter(layout.cell(cell).shapes(index).each(flags)), None) is not None
               for cell in [top.cell_index()] + list(top.called_cells())):
        return False
    return window is None or not shape_iterator(top, index, window, flags).at_end()


def compare(args, layer_map):
    old = read_layout(args.old, "OLD")
    new = read_layout(args.new, "NEW")
    top_name = pick_top(old, new, args.top)
    tops = (old.cell(top_name), new.cell(top_name))
    grid = min(old.dbu, new.dbu)

    # Collect every layer of either file
    keys = sorted({(info.layer, info.datatype)
                   for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())
                   if info.layer >= 0})

    # Set the frame
    extent = tops[0].dbbox() + tops[1].dbbox()
    window = None
    if args.window:
        window = db.DBox(*args.window)
        frame = window
    else:
        frame = extent
    progress(f"top cell {top_name}, {len(keys)} layers, frame {frame}, {TILE_UM:g} um tiles, {args.threads} threads")

    results = []
    for number, key in enumerate(keys, 1):
        started = time.time()
        result = LayerResult(key, *layer_map.describe(*key))
        indexes = (layer_index(old, *key), layer_index(new, *key))

        # Compare shapes
        for side, (top, index) in enumerate(zip(tops, indexes)):
            result.shapes[side] = holds(top, index, window, GEOMETRY)
        if any(result.shapes) and not frame.empty():
            result.area, result.pieces = xor_area(tops, indexes, frame, window, grid, args.threads,
                                                  f"XOR {result.label}")

        # Compare labels
        counts = [label_counts(layout, top, index, window, grid) if holds(top, index, window, db.Shapes.STexts)
                  else Counter() for layout, top, index in zip((old, new), tops, indexes)]
        result.labels = [sum(count.values()) for count in counts]
        result.only_old = counts[0] - counts[1]
        result.only_new = counts[1] - counts[0]
        results.append(result)

        state = f"XOR {result.area:.6f} um2 in {result.pieces} shapes" if result.differs else "same shapes"
        if any(result.labels):
            state += ", labels differ" if result.labels_differ else ", same labels"
        progress(f"layer {number}/{len(keys)} {result.label} {result.name} ({result.kind}, {result.content()}): "
                 f"{state}, {time.time() - started:.1f} s")
    return top_name, grid, frame, window, results


def format_label(entry, grid):
    string, x, y = entry
    return f"'{string}' at ({x * grid:.4f}, {y * grid:.4f})"


def listing(args, layer_map, top_name, grid, frame, window, results):
    lines = ["Mask layers of an ECO layout", "",
             f"old:       {args.old}", f"new:       {args.new}",
             f"top cell:  {top_name}, grid {grid:g} um",
             f"layer map: {', '.join(layer_map.sources)}"]
    if window is None:
        lines.append(f"compared:  whole layout, {frame.width():.3f} x {frame.height():.3f} um")
    else:
        lines.append(f"compared:  window {frame} um only, the rest of the layout is not compared")

    lines += ["", "Classes"] + [f"  {note}" for note in CLASS_NOTES]

    # List every layer with its class
    lines += ["", "Layers", f"  {'layer':<8} {'name':<24} {'class':<6} {'content':<18} result"]
    for result in results:
        state = "differs" if result.differs else "same"
        if result.labels_differ:
            state += ", labels differ"
        lines.append(f"  {result.label:<8} {result.name:<24} {result.kind:<6} {result.content():<18} {state}")

    # List the layers that differ
    differing = [result for result in results if result.differs]
    lines += ["", "Layers that differ"]
    if differing:
        lines.append(f"  {'layer':<8} {'name':<24} {'class':<6} {'XOR area um2':>14} {'XOR shapes':>11}")
        for result in differing:
            lines.append(f"  {result.label:<8} {result.name:<24} {result.kind:<6} "
                         f"{result.area:>14.6f} {result.pieces:>11}")
    else:
        lines.append("  no layer differs")

    # List the labels that differ
    changed = [result for result in results if result.labels_differ]
    lines += ["", "Labels that differ (text makes no mask)"]
    for result in changed:
        only_old = sum(result.only_old.values())
        only_new = sum(result.only_new.values())
        first = min(result.only_old or result.only_new)
        lines.append(f"  {result.label:<8} {result.name:<24} {result.kind:<6} "
                     f"{only_old} only in old, {only_new} only in new, first {format_label(first, grid)}")
    if not changed:
        lines.append("  no label differs")

    # List the layers that make no mask
    lines += ["", "Layers that make no mask"]
    for result in results:
        if result.no_mask:
            why = "text only" if result.text_only else "marker"
            state = "differs" if result.differs or result.labels_differ else "same"
            lines.append(f"  {result.label:<8} {result.name:<24} {result.kind:<6} {why:<10} {state}")
    if not any(result.no_mask for result in results):
        lines.append("  none")

    # List the layers the map does not name
    unnamed = [result for result in results if result.named != "named"]
    lines += ["", "Layers the layer map does not name"]
    for result in unnamed:
        lines.append(f"  {result.label:<8} {result.named:<24} {result.kind:<6} {result.content():<18} "
                     f"{'differs' if result.differs else 'same'}")
    if not unnamed:
        lines.append("  none")

    # Sum up
    lines.append("")
    failing = [result for result in differing if result.kind == "base"]
    for result in failing:
        lines.append(f"FAIL base layer {result.label} {result.name} differs by {result.area:.6f} um2")
    masks = []
    for result in differing:
        if not result.no_mask and result.mask not in masks:
            masks.append(result.mask)
    if not differing:
        lines.append("no layer differs")
    lines.append(f"masks to make again: {', '.join(masks) or 'none'}")
    if failing:
        lines.append("not a metal-only change: base layers differ")
    return lines, (1 if failing else 0)


def main():
    parser = argparse.ArgumentParser(
        description="List the GDS layers on which NEW differs from OLD, by XOR of the flattened top cell. "
                    "Exit 0 when only metal and via layers differ, 1 when a base layer differs, "
                    "2 when an input cannot be read or compared.")
    parser.add_argument("old", help="GDS the ECO started from")
    parser.add_argument("new", help="GDS after the ECO")
    parser.add_argument("--report", type=Path, help="write the listing to this file too")
    parser.add_argument("--top", help="top cell name, when a file holds several top cells")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="compare only this box in um (the normal mode compares the whole layout)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, choices=range(1, MAX_THREADS + 1))
    args = parser.parse_args()
    started = time.time()

    # Read the layer map
    flow_home = os.environ.get("FLOW_HOME")
    try:
        if not flow_home:
            raise CannotCompare("FLOW_HOME is not set, so the kit's layer map cannot be found")
        layer_map = LayerMap(Path(flow_home) / "platforms" / "asap7")
        progress(f"layer map: {len(layer_map.names)} layers named in {', '.join(layer_map.sources)}")
        outcome = compare(args, layer_map)
    except CannotCompare as error:
        print(f"ERROR {error}", flush=True)
        return 2

    # Print and write the listing
    lines, status = listing(args, layer_map, *outcome)
    print("\n" + "\n".join(lines), flush=True)
    if args.report:
        try:
            args.report.write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"ERROR cannot write {args.report}: {error}", flush=True)
            return 2
        progress(f"wrote {args.report}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    progress(f"finished in {time.time() - started:.1f} s, peak memory {peak:.2f} GB")
    return status


if __name__ == "__main__":
    sys.exit(main())
