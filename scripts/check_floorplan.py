#!/usr/bin/env python3
"""Floorplan checks on a placed DEF against the flow settings."""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import sys

from pin_table import DefError, parse_pins, tokens_of

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ALLOWED_SIGNAL_LAYERS = ("M2", "M7")

# Macros and the region they belong beside
LANE_MACRO = re.compile(r"^gen_lane\[(\d+)\]\.(?:\w+\.)*u_(coef_mem0|coef_mem1|surv_mem)\.u_macro$")
RATE_MACRO = re.compile(r"^(?:\w+\.)*u_(rate_mem[01])\.u_macro$")
LANE_KINDS = ("coef_mem0", "coef_mem1", "surv_mem")
RATE_KINDS = ("rate_mem0", "rate_mem1")
REGION_REACH = 5.0

# Spare cells
SPARE_NAME = re.compile(r"^spare_(\w+?)_(\d+)_([a-z0-9]+)$")
SPARE_SHARE = 0.5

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
    """Size of each macro, the direction of its signal pins, and for blocks the sides that hold signal pins."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        pin_use = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_rects": [], "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                pin_use = "SIGNAL"
                macros[name]["pins"][pin] = None
            elif name and words[0] == "DIRECTION" and pin_use is not None:
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
                if pin_use in ("POWER", "GROUND"):
                    macros[name]["pins"].pop(pin, None)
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
    return parse_def(path.read_text())


def parse_def(text):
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


def parse_regions(text, units):
    """Boxes of each region in the REGIONS section, or None without one."""
    match = re.search(r"^REGIONS (\d+) ;(.*?)^END REGIONS", text, re.S | re.M)
    if not match:
        return None
    regions = {}
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(.*)$", statement, re.S)
        if not head:
            raise DefError(f"unreadable region statement '{statement.strip()[:60]}'")
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", head.group(2).split("+", 1)[0])
        if not points or len(points) % 2:
            raise DefError(f"region {head.group(1)} has {len(points)} corners, not pairs")
        boxes = []
        for (x0, y0), (x1, y1) in zip(points[0::2], points[1::2]):
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        regions[head.group(1)] = boxes
    if len(regions) != int(match.group(1)):
        raise DefError(f"REGIONS declares {match.group(1)} regions, {len(regions)} read")
    return regions


def overlap_area(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def region_shares(box, regions):
    """Part of a box inside each region, and its distance from each."""
    shares = {name: sum(overlap_area(box, region_box) for region_box in boxes) / area(box)
              for name, boxes in regions.items()}
    gaps = {name: min(gap(box, region_box) for region_box in boxes) for name, boxes in regions.items()}
    return shares, gaps


def home_region(shares, gaps):
    """The region that holds most of a box, else the nearest one within reach."""
    inside = max(shares, key=shares.get, default=None)
    if inside is not None and shares[inside] > 1e-9:
        return inside
    nearest = min(gaps, key=gaps.get, default=None)
    if nearest is not None and gaps[nearest] <= REGION_REACH:
        return nearest
    return None


def region_at(point, regions):
    x, y = point
    for name, boxes in regions.items():
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            return name
    return None


def pin_statements(text):
    """Pins of a DEF, parsed and as plain statements, keyed by name."""
    match = re.search(r"^PINS \d+ ;.*?(?=^END PINS)", text, re.S | re.M)
    if not match:
        raise DefError("no PINS section")
    parsed = {pin["name"]: pin for pin in parse_pins(match.group(0))}
    tokens = tokens_of(match.group(0))[3:]
    statements = {}
    start = 0
    for index, token in enumerate(tokens):
        if token == ";":
            statements[tokens[start + 1]] = tokens[start:index]
            start = index + 1
    return parsed, statements


def pin_change(pin, reference, units):
    """The first field in which a pin differs from its reference."""
    for field in ("net", "direction", "use", "special"):
        if pin.get(field) != reference.get(field):
            return f"{field} {pin.get(field)} for {reference.get(field)}"
    if len(pin["ports"]) != len(reference["ports"]):
        return f"{len(pin['ports'])} ports for {len(reference['ports'])}"
    for port, reference_port in zip(pin["ports"], reference["ports"]):
        (x, y), orient = port["place"]
        (reference_x, reference_y), reference_orient = reference_port["place"]
        if port["place"] != reference_port["place"]:
            return (f"at ({x / units:.3f} {y / units:.3f}) {orient} for "
                    f"({reference_x / units:.3f} {reference_y / units:.3f}) {reference_orient}")
        if port["shapes"] != reference_port["shapes"]:
            return f"shapes {port['shapes'][:2]} for {reference_port['shapes'][:2]}"
    return "other fields"


def port_tree(port, nets, net_of, masters):
    """Nets reached from a port through buffers, inverters and clock gates, each with its inversion."""
    start = net_of.get(("PIN", port))
    if start is None:
        return {}
    reached = {start: 0}
    pending = [start]
    while pending:
        net = pending.pop()
        for inst, pin in nets.get(net, []):
            master = masters.get(inst, "")
            if master.startswith("BUF") and pin == "A":
                output, inversion = "Y", 0
            elif master.startswith(("INV", "CKINV")) and pin == "A":
                output, inversion = "Y", 1
            elif master.startswith("ICG") and pin == "CLK":
                output, inversion = "GCLK", 0
            else:
                continue
            following = net_of.get((inst, output))
            if following is not None and following not in reached:
                reached[following] = reached[net] ^ inversion
                pending.append(following)
    return reached


def pending_rows(path, name):
    """Reasons by item pattern of the floorplan items that the pending list excuses for this design."""
    rows = {}
    if path is None:
        return rows
    if not path.exists():
        sys.exit(f"floorplan check: pending list {path} does not exist")
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) == 3 and fnmatch.fnmatchcase(name, parts[0]) and parts[1] == "floorplan":
            rows[parts[2]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, excused=None):
        self.failed = []
        self.excused = excused or {}
        self.listed = set()
        self.passed = set()

    def check(self, name, ok, detail):
        rows = [pattern for pattern in self.excused if fnmatch.fnmatchcase(name, pattern)]
        if ok:
            self.passed.add(name)
        elif rows:
            self.listed.update(rows)
            detail += " (listed in the pending list)"
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok and not rows:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("--regions", action="store_true",
                        help="require the DEF's placement regions, with each lane's macros beside its own")
    parser.add_argument("--pins-from", type=pathlib.Path, metavar="DEF",
                        help="require the pins of this DEF, pin for pin")
    parser.add_argument("--spares", action="store_true",
                        help="require tied spare cell clusters in every region")
    parser.add_argument("--spares-used", type=pathlib.Path, metavar="TABLE",
                        help="an ECO's spare table: exactly its cells leave their tie")
    parser.add_argument("--pending", type=pathlib.Path, metavar="LIST",
                        help="a pending list whose NAME:floorplan:ITEM rows excuse failing items")
    parser.add_argument("--name", default="",
                        help="the design's name in the pending list")
    args = parser.parse_args()
    if args.pending and not args.name:
        parser.error("--pending needs --name")
    used_spares = {}
    if args.spares_used:
        if not args.spares:
            parser.error("--spares-used needs --spares")
        for line in args.spares_used.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                fields = line.split("\t")
                if len(fields) != 5:
                    sys.exit(f"floorplan check: {args.spares_used} has a row with {len(fields)} fields")
                used_spares[fields[0]] = fields[1]
        print(f"reading {args.spares_used}: {len(used_spares)} spares in use")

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
    text = args.def_file.read_text()
    die, components, pins, nets = parse_def(text)
    report = Report(pending_rows(args.pending, args.name))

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
    # Fill cells of a finished layout take no part in it.
    used = sum(area(box) for component, box in boxes if not component["master"].startswith("FILLER"))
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

    # Placement regions
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regions = None
    if args.regions or args.spares:
        try:
            regions = parse_regions(text, units)
        except DefError as error:
            report.check("regions", False, str(error))
        else:
            report.check("regions", bool(regions),
                         f"{len(regions or {})} placement regions in the DEF"
                         + ("" if regions else ", REGIONS section missing or empty"))
            for name, region_boxes in (regions or {}).items():
                report.check("regions", True, f"{name}, {len(region_boxes)} "
                             f"{'box' if len(region_boxes) == 1 else 'boxes'}, "
                             f"{sum(area(box) for box in region_boxes):.0f} um2")
    regions = regions or {}

    # Macros beside their own lane's region
    if args.regions:
        lanes = sorted(int(name[4:]) for name in regions if re.fullmatch(r"lane\d+", name))
        wanted = {f"lane{lane}": set(LANE_KINDS) for lane in lanes}
        wanted["shared"] = set(RATE_KINDS)
        report.check("regions", "shared" in regions and len(lanes) >= 2,
                     f"lane regions {[f'lane{lane}' for lane in lanes]}, shared region "
                     f"{'present' if 'shared' in regions else 'missing'}")
        found = {name: set() for name in wanted}
        for component, box in macro_boxes:
            name = component["name"]
            lane_match = LANE_MACRO.match(name)
            rate_match = RATE_MACRO.match(name)
            if lane_match:
                want, kind = f"lane{lane_match.group(1)}", lane_match.group(2)
            elif rate_match:
                want, kind = "shared", rate_match.group(1)
            else:
                report.check("macro regions", False, f"{name} belongs to no region by its name")
                continue
            found.setdefault(want, set()).add(kind)
            shares, gaps = region_shares(box, regions)
            home = home_region(shares, gaps)
            intruded = []
            if want != "shared":
                intruded = sorted(other for other in regions
                                  if re.fullmatch(r"lane\d+", other) and other != want and shares[other] > 1e-9)
            ok = home == want and not intruded
            if home is None:
                where = "beside no region"
            elif shares[home] > 1e-9:
                where = f"in {home} ({100 * shares[home]:.0f}% inside)"
            else:
                where = f"{gaps[home]:.1f} um from {home}"
            report.check("macro regions", ok,
                         f"{name} {where}, belongs beside {want}"
                         + (f", reaches into {intruded}" if intruded else ""))
        for region, kinds in sorted(found.items()):
            missing = sorted(wanted.get(region, set()) - kinds)
            report.check("macro regions", region in regions and not missing,
                         f"{region} has {len(kinds)} macros" + (f", lacks {missing}" if missing else "")
                         + ("" if region in regions else ", a region that the DEF does not hold"))

    # Pins kept from the earlier release
    if args.pins_from and not args.pins_from.is_file():
        report.check("pins kept", False, f"{args.pins_from} does not exist")
    elif args.pins_from:
        print(f"reading {args.pins_from}", flush=True)
        reference_text = args.pins_from.read_text()
        reference_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", reference_text).group(1))
        try:
            reference, reference_statements = pin_statements(reference_text)
            current, current_statements = pin_statements(text)
        except DefError as error:
            report.check("pins kept", False, str(error))
        else:
            missing = sorted(set(reference) - set(current))
            extra = sorted(set(current) - set(reference))
            changed = [f"{name} {pin_change(current[name], reference[name], units)}"
                       for name in sorted(set(reference) & set(current))
                       if current_statements[name] != reference_statements[name]]
            report.check("pins kept", units == reference_units and not missing and not extra and not changed,
                         f"{len(reference) - len(missing) - len(changed)} of {len(reference)} pins as in "
                         f"{args.pins_from}; missing {missing[:5]}, added {extra[:5]}, "
                         f"changed {len(changed)} {changed[:5]}"
                         + ("" if units == reference_units else
                            f", units {units:.0f} for {reference_units:.0f}"))

    # Spare cells
    spare_settings = ("spare_cells", "spare_flavor", "spare_tie", "spare_clock", "scan_enable_port")
    absent = [name for name in spare_settings if name not in settings]
    if args.spares and absent:
        report.check("spare cells", False, f"the settings lack {absent}")
    elif args.spares:
        masters = {component["name"]: component["master"] for component in components}
        located = {component["name"]: box for component, box in boxes}
        net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                net_of[connection] = net
        kinds = [cell.lower() for cell in settings["spare_cells"]]
        expected_masters = {cell.lower(): f"{cell}_ASAP7_75t_{settings['spare_flavor']}"
                            for cell in settings["spare_cells"]}
        expected_masters["tie"] = settings["spare_tie"]
        clusters = {}
        unnamed = []
        for component in components:
            if not component["name"].startswith("spare_"):
                continue
            match = SPARE_NAME.match(component["name"])
            if not match or match.group(3) not in expected_masters:
                unnamed.append(component["name"])
                continue
            cluster = clusters.setdefault((match.group(1), int(match.group(2))), {})
            cluster[match.group(3)] = component["name"]
        spare_cells = [name for cluster in clusters.values() for name in cluster.values()]
        incomplete = [f"spare_{region}_{index}" for (region, index), cluster in sorted(clusters.items())
                      if set(cluster) != set(expected_masters)]
        wrong = [f"{name} {masters[name]}" for cluster in clusters.values()
                 for kind, name in cluster.items() if masters[name] != expected_masters[kind]]
        report.check("spare cells", bool(clusters) and not unnamed and not incomplete and not wrong,
                     f"{len(clusters)} clusters of {' '.join(kinds)} and a tie; incomplete {incomplete[:5]}, "
                     f"of another master {wrong[:5]}, named otherwise {unnamed[:5]}")

        # Count against the placed standard cells
        fill = set(settings.get("filler_cells", []))
        standard = [component for component in components
                    if component["location"] is not None and component["master"] not in settings["macro_masters"]
                    and component["master"] not in fill and not component["master"].startswith(("FILLER", "TAPCELL"))]
        share = 100.0 * len(spare_cells) / max(1, len(standard))
        ties = sum(1 for cluster in clusters.values() if "tie" in cluster)
        report.check("spare count", share >= SPARE_SHARE,
                     f"{len(spare_cells)} spare cells ({len(spare_cells) - ties} gates and flops, {ties} ties), "
                     f"{share:.2f}% of {len(standard)} placed standard cells without fill and taps, "
                     f"at least {SPARE_SHARE}% ({math.ceil(SPARE_SHARE / 100 * len(standard))} cells) wanted")

        # Clusters in every region
        held = {name: 0 for name in regions}
        astray = []
        for (region, index), cluster in sorted(clusters.items()):
            cell_boxes = [located[name] for name in cluster.values() if name in located]
            if not cell_boxes:
                astray.append(f"spare_{region}_{index} unplaced")
                continue
            center = ((min(box[0] for box in cell_boxes) + max(box[2] for box in cell_boxes)) / 2,
                      (min(box[1] for box in cell_boxes) + max(box[3] for box in cell_boxes)) / 2)
            where = region_at(center, regions)
            if where is not None:
                held[where] += 1
            if where != region:
                astray.append(f"spare_{region}_{index} at ({center[0]:.1f} {center[1]:.1f}) in {where}")
        empty = sorted(name for name, count in held.items() if count == 0)
        report.check("spare regions", bool(regions) and not empty and not astray,
                     (", ".join(f"{name} {count}" for name, count in held.items()) or "no regions") + " clusters; "
                     f"regions without one {empty}, clusters outside the region of their name {astray[:5]}")

        # Inputs tied low by the cluster's own tie cell
        # An ECO's spares leave the tie on every input, the others keep it.
        tied = loose = taken = 0
        taken_cells = set()
        still_tied = []
        off_tie = []
        driven_ties = []
        sequential = []
        for (region, index), cluster in sorted(clusters.items()):
            tie = cluster.get("tie")
            tie_pins = macros.get(masters.get(tie, ""), {}).get("pins", {})
            tie_outputs = [pin for pin, direction in tie_pins.items() if direction == "OUTPUT"]
            tie_net = net_of.get((tie, tie_outputs[0])) if tie and len(tie_outputs) == 1 else None
            if tie_net is None:
                driven_ties.append(f"spare_{region}_{index} has no tie net")
            else:
                drivers = [(inst, pin) for inst, pin in nets[tie_net]
                           if inst == "PIN" or macros.get(masters.get(inst, ""), {}).get("pins", {}).get(pin)
                           in ("OUTPUT", "INOUT")]
                if drivers != [(tie, tie_outputs[0])]:
                    driven_ties.append(f"{tie_net} driven by {drivers[:3]}")
            for kind, name in cluster.items():
                if kind == "tie":
                    continue
                cell_pins = macros.get(masters[name], {}).get("pins", {})
                if "CLK" in cell_pins:
                    sequential.append(name)
                    inputs = ["D"]
                else:
                    inputs = [pin for pin, direction in cell_pins.items() if direction == "INPUT"]
                for pin in inputs:
                    if tie_net is not None and net_of.get((name, pin)) == tie_net:
                        tied += 1
                        if name in used_spares:
                            still_tied.append(f"{name}/{pin}")
                    elif name in used_spares and net_of.get((name, pin)):
                        taken += 1
                        taken_cells.add(name)
                    else:
                        loose += 1
                        off_tie.append(f"{name}/{pin} on {net_of.get((name, pin)) or 'no net'}")
        report.check("spare ties", tied > 0 and not loose and not driven_ties,
                     f"{tied} of {tied + loose + taken} combinational inputs and flop D pins on their cluster's tie net"
                     f"{f', {taken} of used spares taken off it' if used_spares else ''}; "
                     f"off it {off_tie[:5]}, tie nets with another driver {driven_ties[:5]}")
        if args.spares_used:
            unknown = sorted(set(used_spares) - taken_cells - {pin.split('/')[0] for pin in still_tied})
            report.check("spares used", not still_tied and taken_cells == set(used_spares) and not unknown,
                         f"{len(taken_cells)} of {len(used_spares)} spares of {args.spares_used} in use; "
                         f"inputs still tied {still_tied[:5]}, not spare cells of the layout {unknown[:5]}")

        # Spare flops on the clock, scan enable and chains
        clock_tree = port_tree(settings["spare_clock"], nets, net_of, masters)
        enable_tree = port_tree(settings["scan_enable_port"], nets, net_of, masters)
        unclocked = [f"{name}/CLK on {net_of.get((name, 'CLK'))}" for name in sequential
                     if clock_tree.get(net_of.get((name, "CLK"))) != 0]
        report.check("spare clock", bool(sequential) and not unclocked,
                     f"{len(sequential) - len(unclocked)} of {len(sequential)} spare flops on the "
                     f"{settings['spare_clock']} tree ({len(clock_tree)} nets); off it {unclocked[:5]}")
        unenabled = [f"{name}/SE on {net_of.get((name, 'SE'))}" for name in sequential
                     if enable_tree.get(net_of.get((name, "SE"))) != 0]
        unchained = sorted(set(sequential) - set(chained))
        report.check("spare scan", bool(sequential) and not unenabled and not unchained,
                     f"{len(sequential) - len(unchained)} of {len(sequential)} spare flops on a chain, "
                     f"{len(sequential) - len(unenabled)} with SE on {settings['scan_enable_port']}; "
                     f"off a chain {unchained[:5]}, SE elsewhere {unenabled[:5]}")

        # Every spare input driven
        floating = []
        count = 0
        for name in spare_cells:
            for pin, direction in macros.get(masters[name], {}).get("pins", {}).items():
                if direction != "INPUT":
                    continue
                count += 1
                net = net_of.get((name, pin))
                drivers = [(inst, other) for inst, other in nets.get(net, [])
                           if inst == "PIN" or macros.get(masters.get(inst, ""), {}).get("pins", {}).get(other)
                           in ("OUTPUT", "INOUT")]
                if net is None or not drivers:
                    floating.append(f"{name}/{pin}" + (f" on {net}" if net else ""))
        report.check("spare inputs", count > 0 and not floating,
                     f"{count - len(floating)} of {count} spare cell inputs connected and driven; "
                     f"floating {floating[:5]}")

    # A pending row under which nothing fails must go
    for pattern, reason in sorted(report.excused.items()):
        if pattern in report.listed:
            print(f"pending  {pattern}: {reason}")
        else:
            report.failed.append(f"pending row {pattern} (nothing under it fails)")
    if report.failed:
        print(f"floorplan check failed: {', '.join(sorted(set(report.failed)))}")
        sys.exit(1)
    if report.listed:
        print(f"floorplan check passed but for {len(report.listed)} item(s) in the pending list")
        return
    print("floorplan check passed")


if __name__ == "__main__":
    main()
