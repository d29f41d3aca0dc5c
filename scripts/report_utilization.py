#!/usr/bin/env python3
"""Utilization of the L-shaped core at the start of placement and after routing."""

import argparse
import pathlib
import re
import sys
from collections import Counter

from check_floorplan import Settings, area, l_shape, read_def, read_lef_macros


def classify(master, macro_masters):
    if master in macro_masters:
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if re.match(r"SDFH|DFFH|ICG|DLL", master):
        return "registers and clock gates"
    return "logic and buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("stages", nargs="+", help="LABEL=DEF pairs")
    args = parser.parse_args()

    settings = Settings(args.settings)
    platform = settings.path("platform_dir")
    tags = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
    flavors = settings["threshold_flavors"] + [settings["driver_flavor"]]
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{tags[flavor]}_1x_220121a.lef" for flavor in flavors]
    lefs += [platform / "lef" / f"{name}.lef" for name in settings["macro_masters"]]
    macros = read_lef_macros(lefs)
    margin = settings.number("core_margin")
    target = settings.number("utilization_target")
    failed = False

    # Sum every instance, placed or not, over the L-shaped core
    for stage in args.stages:
        label, _, path = stage.partition("=")
        if not path:
            sys.exit(f"report_utilization: {stage} is not LABEL=DEF")
        print(f"reading {path}", flush=True)
        die, components, _, _ = read_def(pathlib.Path(path))
        shape = l_shape(die)
        if shape is None:
            sys.exit(f"report_utilization: {path} has no L-shaped die")
        (x0, y0, x1, y1), notch = shape
        core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
        core_area = area(core) - area((notch[0] - margin, notch[1] - margin, core[2], core[3]))
        parts = Counter()
        counts = Counter()
        for component in components:
            master = macros.get(component["master"])
            if master is None:
                print(f"FAIL  {label}: {component['name']} is of an unknown master {component['master']}")
                failed = True
                continue
            kind = classify(component["master"], settings["macro_masters"])
            if kind == "fill":
                continue
            width, height = master["size"]
            parts[kind] += width * height
            counts[kind] += 1
        used = sum(parts.values())
        print(f"{label}: {100.0 * used / core_area:.1f}% of the L-shaped core "
              f"({used:.0f} of {core_area:.0f} um2, {sum(counts.values())} instances, target {target:.0f}%)")
        for kind in sorted(parts):
            print(f"  {kind:26s} {counts[kind]:7d} instances {parts[kind]:9.0f} um2")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
