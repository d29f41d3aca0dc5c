#!/usr/bin/env python3
"""Floorplan checks on a placed DEF against the flow settings."""

import argparse
import fnmatch
import os
import pathlib
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ALLOWED_SIGNAL_LAYERS = ("M2", "M7")

# Ports by the edge they leave from
EDGE_RULES = [
    ("notch", ["coef_*"]),
    ("west", ["lvl_*", "sum_*"]),
    ("south", ["reg_*", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_*"]),
]


class Settings(dict):
    """The `set NAME VALUE` lines of the flow settings, braces kept as lists."""

    def __init__(self, path):
        super().__init__()
        text = path.read_text()
        position = 0
        pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
        while True:
            match = pattern.search(text, position)
            if not match:
                break
            name = match.group(1)
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                value = text[start + 1:end].split()
                position = end + 1
            else:
                end = text.index("\n", start)
                value = text[start:end].strip()
                position = end
            self[name] = value

    def number(self, name):
        return float(self[name])

    def path(self, name):
        value = self[name]
        return pathlib.Path(re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], value))


def read_lef_macros(paths):
    """Size of each macro, and for blocks the sides that hold signal pins."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_rects": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif name and words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif name and words[0] == "RECT" and pin_use == "SIGNAL":
                macros[name]["pin_rects"].append(tuple(float(word) for word in words[1:5]))
            elif name and words[0] in ("OBS", "END") and len(words) == 1:
                pin_use = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def pin_side(macro):
    """The side of the unturned macro (W, E, S or N) that all its signal pins touch."""
    width, height = macro["size"]
    sides = set()
    for x0, y0, x1, y1 in macro["pin_rects"]:
        if x0 <= 1e-6:
            sides.add("W")
        elif x1 >= width - 1e-6:
            sides.add("E")
        elif y0 <= 1e-6:
            sides.add("S")
        elif y1 >= height - 1e-6:
            sides.add("N")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else None


# Where an unturned side ends up under each DEF orientation
TURNS = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"W": "S", "E": "N", "S": "E", "N": "W"},
    "E": {"W": "N", "E": "S", "S": "W", "N": "E"},
    "FW": {"W": "S", "E": "N", "S": "W", "N": "E"},
    "FE": {"W": "N", "E": "S", "S": "E", "N": "W"},
}


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shapes = []
        if placed:
            px, py = int(placed.group(2)), int(placed.group(3))
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                               (px + int(x1)) / units, (py + int(y1)) / units))
        pins.append({"name": match.group(1), "shapes": shapes})
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            head = entry.split("+", 1)[0]
            nets[match.group(1)] = [(inst.replace("\\", ""), pin)
                                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return die, components, pins, nets


def l_shape(die):
    """Bounding box and north-east notch of a six-vertex L-shaped outline, or None."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    if (x1, y1) in die or (notch_x, notch_y) not in die:
        return None
    return (x0, y0, x1, y1), (notch_x, notch_y, x1, y1)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def trace_chains(components, nets, count):
    """Flops of each scan chain, followed from scan_in[i] through buffers, inverters and lockup latches to scan_out[i]."""
    masters = {component["name"]: component["master"] for component in components}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    chains = []
    for chain in range(count):
        flops = []
        latches = 0
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        ended = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            following = []
            pending = [net]
            while pending:
                current = pending.pop()
                for inst, pin in nets.get(current, []):
                    master = masters.get(inst, "")
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        following.append(("out", None))
                    elif master.startswith("SDF") and pin == "SI":
                        following.append(("flop", inst))
                    elif master.startswith("DLL") and pin == "D":
                        following.append(("latch", inst))
                    elif master.startswith(("BUF", "INV")) and pin == "A":
                        pending.append(net_of.get((inst, "Y")))
            if len(following) != 1:
                break
            kind, inst = following[0]
            if kind == "out":
                ended = True
                break
            if kind == "flop":
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            else:
                latches += 1
                net = net_of.get((inst, "Q"))
        chains.append({"flops": flops, "latches": latches, "ended": ended})
    return chains


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path)
    args = parser.parse_args()

    print(f"reading {args.settings}", flush=True)
    settings = Settings(args.settings)
    platform = settings.path("platform_dir")
    tags = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
    flavors = settings["threshold_flavors"] + [settings["driver_flavor"]]
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{tags[flavor]}_1x_220121a.lef" for flavor in flavors]
    lefs += [platform / "lef" / f"{name}.lef" for name in settings["macro_masters"]]
    print(f"reading {len(lefs)} LEF files", flush=True)
    macros = read_lef_macros(lefs)
    print(f"reading {args.def_file}", flush=True)
    die, components, pins, nets = read_def(args.def_file)
    report = Report()

    # Outline
    shape = l_shape(die)
    report.check("outline", shape is not None, f"die polygon {die}")
    if shape is None:
        sys.exit(1)
    (die_x0, die_y0, die_x1, die_y1), notch = shape
    report.check("outline", True, f"notch ({notch[0]:.3f} {notch[1]:.3f}) to ({notch[2]:.3f} {notch[3]:.3f})")

    # Instance boxes
    boxes = []
    unplaced = []
    for component in components:
        master = macros.get(component["master"])
        if master is None:
            report.check("masters", False, f"{component['name']} is of an unknown master {component['master']}")
            continue
        if component["location"] is None:
            unplaced.append(component["name"])
            continue
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        boxes.append((component, (x, y, x + width, y + height)))
    report.check("placed", not unplaced,
                 f"{len(boxes)} instances placed, {len(unplaced)} unplaced {unplaced[:5]}")

    # Nothing over the notch
    in_notch = [component["name"] for component, box in boxes if overlaps(box, notch)]
    report.check("notch", not in_notch, f"{len(in_notch)} instances over the notch {in_notch[:5]}")
    outside = [component["name"] for component, box in boxes
               if box[0] < die_x0 or box[1] < die_y0 or box[2] > die_x1 or box[3] > die_y1]
    report.check("inside", not outside, f"{len(outside)} instances outside the die {outside[:5]}")

    # Utilization over the L-shaped core
    margin = settings.number("core_margin")
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_notch = (notch[0] - margin, notch[1] - margin, core[2], core[3])
    core_area = area(core) - area(core_notch)
    used = sum(area(box) for _, box in boxes)
    macro_area = sum(area(box) for component, box in boxes if component["master"] in settings["macro_masters"])
    utilization = 100.0 * used / core_area
    target = settings.number("utilization_target")
    tolerance = settings.number("utilization_tolerance")
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% of the L-shaped core ({used:.0f} of {core_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2), target {target:.0f}% within {tolerance:.0f} points")

    # Pins on their edges
    # Macro positions snap to a grid, so a channel may come out a little short of the setting
    channel = 0.95 * settings.number("macro_channel")
    epsilon = 1e-3
    edges = {
        "south": lambda s: abs(s[2] - die_y0) < epsilon and die_x0 <= s[1] and s[3] <= die_x1,
        "west": lambda s: abs(s[1] - die_x0) < epsilon and die_y0 <= s[2] and s[4] <= die_y1,
        "notch": lambda s: abs(s[4] - notch[1]) < epsilon and notch[0] <= s[1] and s[3] <= notch[2],
    }
    misplaced = []
    unruled = []
    for pin in pins:
        rule = next((edge for edge, patterns in EDGE_RULES
                     if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)), None)
        if rule is None:
            unruled.append(pin["name"])
            continue
        shapes = pin["shapes"]
        inside = all(die_x0 <= s[1] and s[3] <= die_x1 and die_y0 <= s[2] and s[4] <= die_y1
                     and not overlaps(s[1:], notch) for s in shapes)
        if not shapes or not inside or not all(edges[rule](s) for s in shapes):
            misplaced.append(f"{pin['name']} (wants {rule})")
    report.check("pins", not misplaced and not unruled,
                 f"{len(pins) - len(misplaced) - len(unruled)} of {len(pins)} on their edges; "
                 f"misplaced {misplaced[:5]}, without a rule {unruled[:5]}")

    # Macro pin edges toward the logic
    macro_boxes = [(component, box) for component, box in boxes if component["master"] in settings["macro_masters"]]
    report.check("macros", len(macro_boxes) > 0, f"{len(macro_boxes)} macros found")
    for component, box in macro_boxes:
        side = pin_side(macros[component["master"]])
        if side is None or component["orient"] not in TURNS:
            report.check("macro pins", False, f"{component['name']} has no single pin side")
            continue
        facing = TURNS[component["orient"]][side]
        x0, y0, x1, y1 = box
        front = {
            "W": (x0 - channel, y0, x0, y1),
            "E": (x1, y0, x1 + channel, y1),
            "S": (x0, y0 - channel, x1, y0),
            "N": (x0, y1, x1, y1 + channel),
        }[facing]
        in_core = (front[0] >= core[0] - epsilon and front[1] >= core[1] - epsilon
                   and front[2] <= core[2] + epsilon and front[3] <= core[3] + epsilon
                   and not overlaps(front, core_notch))
        blocked = [other["name"] for other, other_box in macro_boxes
                   if other is not component and overlaps(front, other_box)]
        report.check("macro pins", in_core and not blocked,
                     f"{component['name']} {component['orient']} faces {facing} onto "
                     f"{'core' if in_core else 'the edge'} with {channel:.1f} um clear"
                     + (f", blocked by {blocked}" if blocked else ""))

    # Routing layers
    allowed = LAYER_ORDER[LAYER_ORDER.index(ALLOWED_SIGNAL_LAYERS[0]):LAYER_ORDER.index(ALLOWED_SIGNAL_LAYERS[1]) + 1]
    for name in ("signal_layers", "clock_layers"):
        layers = settings.get(name, [])
        report.check("routing layers", len(layers) == 2 and all(layer in allowed for layer in layers),
                     f"{name} {layers} within {allowed[0]} to {allowed[-1]}")
    pin_layers = {s[0] for pin in pins for s in pin["shapes"]}
    report.check("routing layers", pin_layers <= set(allowed), f"signal pins on {sorted(pin_layers)}")

    # Scan chains
    count = int(settings.number("scan_chain_count"))
    print(f"tracing {count} scan chains", flush=True)
    chains = trace_chains(components, nets, count)
    open_chains = [index for index, chain in enumerate(chains) if not chain["ended"]]
    report.check("scan chains", not open_chains,
                 f"{count - len(open_chains)} of {count} chains reach their scan output; open {open_chains}")
    lengths = [len(chain["flops"]) for chain in chains]
    report.check("scan balance", max(lengths) - min(lengths) <= 1,
                 f"lengths {min(lengths)} to {max(lengths)}, "
                 f"{sum(chain['latches'] for chain in chains)} lockup latches")
    scan_flops = {component["name"] for component in components if component["master"].startswith("SDF")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    report.check("scan cover", len(chained) == len(set(chained)) and set(chained) == scan_flops,
                 f"{len(set(chained))} of {len(scan_flops)} scan flops on a chain, "
                 f"{len(chained) - len(set(chained))} on two")

    if report.failed:
        print(f"floorplan check failed: {', '.join(sorted(set(report.failed)))}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
