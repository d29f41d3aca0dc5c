#!/usr/bin/env python3
"""Mask layers of ECO copies of a layout."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "mask_layers.py"
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
M2 = (20, 0)
V1 = (21, 0)
ACTIVE = (11, 0)
SITE_UM = 0.054
METAL_NUMBERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
VIA_NUMBERS = {18, 21, 25, 35, 45, 55, 65, 75, 85, 95}
ROW = re.compile(r"^  (\d+/\d+)\s+(.+?)\s+(metal|via|base)\s+(\d+\.\d+)\s+(\d+)$")


class Outcome:
    """Exit status and parsed listing of one run of the script."""

    def __init__(self, status, text, seconds):
        self.status = status
        self.text = text
        self.seconds = seconds
        self.rows = {}
        self.fails = re.findall(r"^FAIL base layer (\d+/\d+) ", text, re.M)
        masks = re.findall(r"^masks to make again: (.*)$", text, re.M)
        self.masks = masks[-1] if masks else None
        peak = re.search(r"peak memory ([\d.]+) GB", text)
        self.peak = float(peak.group(1)) if peak else None
        section = re.search(r"^Layers that differ\n(.*?)\n\n", text, re.M | re.S)
        self.section = section is not None
        if section:
            for line in section.group(1).splitlines():
                match = ROW.match(line)
                if match:
                    self.rows[match.group(1)] = (match.group(3), float(match.group(4)), int(match.group(5)))

    def listing(self):
        start = self.text.find("Mask layers of an ECO layout")
        end = self.text.find("\nwrote ")
        return self.text[start:end].strip() if start >= 0 and end > start else None

    def describe(self):
        rows = ", ".join(f"{key} {kind} {area:.6f}" for key, (kind, area, _) in self.rows.items()) or "none"
        return f"exit {self.status}, layers {rows}, FAIL {self.fails or 'none'}, masks {self.masks}"


def run_script(script, old, new, window, extra=()):
    command = [sys.executable, str(script), str(old), str(new), *extra]
    if window:
        command += ["--window", *map(str, window)]
    print(f"  running {' '.join(command)}", flush=True)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    outcome = Outcome(result.returncode, result.stdout + result.stderr, time.time() - started)
    peak = f"{outcome.peak:.2f} GB" if outcome.peak is not None else "unknown"
    print(f"  {outcome.describe()}, {outcome.seconds:.1f} s, peak memory {peak}", flush=True)
    return outcome


def expected_class(key):
    layer = int(key.split("/")[0])
    if layer in METAL_NUMBERS:
        return "metal"
    if layer in VIA_NUMBERS:
        return "via"
    return "base"


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout, layout.top_cell()


def search_box(top, window):
    """Return a box of 6 um inside the window, or in the lower left quarter of the die."""
    if window:
        x0, y0, x1, y1 = window
    else:
        box = top.dbbox()
        x0, y0 = box.left, box.bottom
        x1, y1 = box.left + box.width() / 2, box.bottom + box.height() / 2
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    return db.DBox(x - 3, y - 3, x + 3, y + 3)


def free_box(layout, top, key, width, height, area, margin=0.1):
    """Return a box on the grid that touches no shape of the layer, with margin."""
    index = layout.find_layer(*key)
    step = 0.25
    y = area.bottom + margin
    while y + height + margin < area.top:
        x = area.left + margin
        while x + width + margin < area.right:
            box = db.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
            if index is None:
                return box
            iterator = top.begin_shapes_rec_touching(index, box.to_dtype(layout.dbu).enlarged(margin, margin))
            iterator.shape_flags = GEOMETRY
            if iterator.at_end():
                return box
            x += step
        y += step
    raise RuntimeError(f"no free place for {key} in {area}")


def flat_touching(top, index, box):
    iterator = top.begin_shapes_rec_touching(index, box)
    iterator.shape_flags = GEOMETRY
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def add_metal_and_remove_via(layout, top, window):
    """Add an M2 bar in free space and take the cut out of one lone M1-M2 via."""
    area = search_box(top, window)
    bar = free_box(layout, top, M2, 0.5, 0.018, area)
    top.shapes(layout.layer(*M2)).insert(bar)
    print(f"  added M2 bar {bar.to_dtype(layout.dbu)}", flush=True)

    # Find a via whose cut touches no other cut
    v1 = layout.find_layer(*V1)
    for instance in top.each_overlapping_inst(area):
        if instance.cell.name != "VIA_VIA12" or instance.is_regular_array():
            continue
        cut = db.Region(instance.cell.begin_shapes_rec(v1)).transformed(instance.cplx_trans)
        if cut.count() == 1 and flat_touching(top, v1, cut.bbox().to_dtype(layout.dbu)) == 1:
            break
    else:
        raise RuntimeError(f"no lone VIA_VIA12 in {area}")

    # Flatten the via's metals into the top and drop the via
    for index in layout.layer_indexes():
        if index != v1:
            for shape in instance.cell.shapes(index).each():
                top.shapes(index).insert(shape, instance.cplx_trans)
    print(f"  removed the V1 cut {cut.bbox().to_dtype(layout.dbu)} of {instance.cell.name}", flush=True)
    instance.delete()
    return bar.area() * layout.dbu ** 2, cut.area() * layout.dbu ** 2


def move_cell(layout, top, window):
    """Move one logic cell by one placement site in x."""
    area = search_box(top, window)
    for instance in top.each_overlapping_inst(area):
        name = instance.cell.name
        if re.search(r"_ASAP7_75t_(L|SL|R)$", name) and not re.match(r"(FILLER|TAP|DECAP)", name):
            break
    else:
        raise RuntimeError(f"no logic cell in {area}")
    layers = {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()
              if not instance.cell.begin_shapes_rec(index).at_end()}
    before = instance.dcplx_trans
    instance.transform(db.DTrans(SITE_UM, 0))
    print(f"  moved {name} from {before} to {instance.dcplx_trans}", flush=True)
    return layers


def add_active(layout, top, window):
    """Add one Active square in free space."""
    area = search_box(top, window)
    square = free_box(layout, top, ACTIVE, SITE_UM, SITE_UM, area)
    top.shapes(layout.layer(*ACTIVE)).insert(square)
    print(f"  added Active square {square.to_dtype(layout.dbu)}", flush=True)
    return square.area() * layout.dbu ** 2


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}", flush=True)
        else:
            self.failed.append(name)
            print(f"FAIL {name}: {detail}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="GDS to make ECO copies of (read only)")
    parser.add_argument("scratch", type=pathlib.Path, help="folder for the copies and reports")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="make the changes and compare inside this box in um only")
    parser.add_argument("--script", type=pathlib.Path, default=SCRIPT)
    args = parser.parse_args()
    args.scratch.mkdir(parents=True, exist_ok=True)
    checks = Checks()
    started = time.time()
    scope = f"window {args.window}" if args.window else "whole layout"
    print(f"testing {args.script} on {args.reference}, {scope}", flush=True)

    # Check a metal and via change
    print("making a copy with an added M2 bar and a removed V1 cut", flush=True)
    layout, top = read(args.reference)
    bar_area, cut_area = add_metal_and_remove_via(layout, top, args.window)
    metal_copy = args.scratch / "metal_eco.gds"
    layout.write(str(metal_copy))
    del layout, top
    report = args.scratch / "metal_eco_report.txt"
    report.unlink(missing_ok=True)
    outcome = run_script(args.script, args.reference, metal_copy, args.window, ["--report", str(report)])
    checks.check("metal change exits 0", outcome.status == 0, outcome.describe())
    checks.check("metal change lists M2 and V1 only", set(outcome.rows) == {"20/0", "21/0"}, outcome.describe())
    checks.check("metal change classes M2 metal and V1 via",
                 outcome.rows.get("20/0", ("",))[0] == "metal" and outcome.rows.get("21/0", ("",))[0] == "via",
                 outcome.describe())
    checks.check("M2 XOR area is the bar's", abs(outcome.rows.get("20/0", ("", -1))[1] - bar_area) < 1e-6,
                 f"expected {bar_area:.6f}, {outcome.describe()}")
    checks.check("V1 XOR area is the cut's", abs(outcome.rows.get("21/0", ("", -1))[1] - cut_area) < 1e-6,
                 f"expected {cut_area:.6f}, {outcome.describe()}")
    checks.check("metal change names masks M2 and V1", outcome.masks == "M2, V1", outcome.describe())
    written = report.read_text().strip() if report.is_file() else None
    checks.check("report file holds the listing", written is not None and written == outcome.listing(),
                 "report missing" if written is None else "report differs from the printed listing")

    # Check a moved cell
    print("making a copy with one cell moved by one site", flush=True)
    layout, top = read(args.reference)
    cell_layers = move_cell(layout, top, args.window)
    moved_copy = args.scratch / "moved_cell.gds"
    layout.write(str(moved_copy))
    del layout, top
    outcome = run_script(args.script, args.reference, moved_copy, args.window)
    base_rows = sorted(key for key, (kind, _, _) in outcome.rows.items() if kind == "base")
    checks.check("moved cell exits 1", outcome.status == 1, outcome.describe())
    checks.check("moved cell fails on base layers", bool(outcome.fails) and sorted(outcome.fails) == base_rows,
                 outcome.describe())
    checks.check("moved cell differs only on its own layers",
                 bool(outcome.rows) and set(outcome.rows) <= cell_layers,
                 f"cell layers {sorted(cell_layers)}, {outcome.describe()}")
    checks.check("moved cell layers carry the kit's classes",
                 bool(outcome.rows) and all(kind == expected_class(key) for key, (kind, _, _) in outcome.rows.items()),
                 outcome.describe())

    # Check an added base shape
    print("making a copy with one added Active square", flush=True)
    layout, top = read(args.reference)
    square_area = add_active(layout, top, args.window)
    active_copy = args.scratch / "added_active.gds"
    layout.write(str(active_copy))
    del layout, top
    outcome = run_script(args.script, args.reference, active_copy, args.window)
    checks.check("added Active exits 1", outcome.status == 1, outcome.describe())
    checks.check("added Active lists 11/0 only as base",
                 list(outcome.rows) == ["11/0"] and outcome.rows["11/0"][0] == "base", outcome.describe())
    checks.check("added Active fails on 11/0", outcome.fails == ["11/0"], outcome.describe())
    checks.check("Active XOR area is the square's", abs(outcome.rows.get("11/0", ("", -1))[1] - square_area) < 1e-6,
                 f"expected {square_area:.6f}, {outcome.describe()}")

    # Check the layout against itself
    print("comparing the layout with itself", flush=True)
    outcome = run_script(args.script, args.reference, args.reference, args.window)
    checks.check("same layout exits 0", outcome.status == 0, outcome.describe())
    checks.check("same layout lists no layer",
                 outcome.section and not outcome.rows and "\nno layer differs\n" in outcome.text
                 and outcome.masks == "none", outcome.describe())

    # Check unreadable and mismatched inputs
    print("comparing with a broken file and with another top cell", flush=True)
    broken = args.scratch / "broken.gds"
    broken.write_bytes(b"this is not a stream file\n" * 8)
    outcome = run_script(args.script, args.reference, broken, None)
    checks.check("broken input exits 2", outcome.status == 2 and "ERROR cannot read NEW" in outcome.text,
                 outcome.describe())
    other = db.Layout()
    other.dbu = 0.00025
    other.create_cell("other_top").shapes(other.layer(*M2)).insert(db.DBox(0, 0, 1, 0.018))
    other_copy = args.scratch / "other_top.gds"
    other.write(str(other_copy))
    outcome = run_script(args.script, args.reference, other_copy, None)
    checks.check("other top cell exits 2", outcome.status == 2 and "top cells differ" in outcome.text,
                 outcome.describe())

    print(f"test took {time.time() - started:.1f} s", flush=True)
    print(f"{checks.passed} passed, {len(checks.failed)} failed", flush=True)
    for name in checks.failed:
        print(f"  missed: {name}", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
