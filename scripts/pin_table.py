#!/usr/bin/env python3
"""Pin table of a placed DEF by die edge."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("FIXED", "PLACED", "COVER")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}
NOTCH_SIDES = {"north": "south", "west": "east", "south": "north", "east": "west"}


class DefError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path):
    """Units, die outline and the text of the PINS section, read up to END PINS."""
    units = None
    die_text = None
    pins_text = None
    design = None
    digest = hashlib.sha256()
    collecting = None

    # Hash the whole file, but parse only the head and the PINS section
    with path.open("rb") as stream:
        for raw in stream:
            digest.update(raw)
            if pins_text is not None and collecting is None:
                continue
            line = raw.decode("utf-8", "replace")
            words = line.split()
            if collecting == "die":
                die_text += line
                if ";" in line:
                    collecting = None
                continue
            if collecting == "pins":
                if words[:2] == ["END", "PINS"]:
                    collecting = None
                else:
                    pins_text += line
                continue
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die_text = line
                collecting = None if ";" in line else "die"
            elif words[:1] == ["PINS"]:
                pins_text = line
                collecting = "pins"
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if die_text is None:
        raise DefError("no DIEAREA statement")
    if pins_text is None:
        raise DefError("no PINS section")
    if collecting == "pins":
        raise DefError("the PINS section has no END PINS")
    return design, units, die_text, pins_text, digest.hexdigest()


def read_points(tokens, at):
    """A run of ( x y ) points from tokens[at], and the index after it."""
    points = []
    while at < len(tokens) and tokens[at] == "(":
        if at + 3 >= len(tokens) or tokens[at + 3] != ")":
            raise DefError(f"a point is not closed near '{' '.join(tokens[at:at + 4])}'")
        points.append((int(tokens[at + 1]), int(tokens[at + 2])))
        at += 4
    return points, at


def die_outline(die_text):
    tokens = tokens_of(die_text)
    points, at = read_points(tokens, 1)
    if tokens[at:at + 1] != [";"]:
        raise DefError(f"DIEAREA has '{tokens[at]}' where ';' belongs")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise DefError("DIEAREA has fewer than four corners")

    # Walk the outline counterclockwise from its lowest left corner
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area == 0:
        raise DefError("DIEAREA encloses no area")
    if area < 0:
        points.reverse()
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise DefError("DIEAREA is not rectilinear")
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    return points[start:] + points[:start]


def die_edges(points):
    """Edges of a counterclockwise outline, each named by the side it faces."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (x0, y0) == (x1, y1):
            continue
        direction = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        side = SIDES[(direction[1], -direction[0])]
        horizontal = y0 == y1
        line = y0 if horizontal else x0
        outer = line in ((box[1], box[3]) if horizontal else (box[0], box[2]))
        span = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        edges.append({"side": side, "horizontal": horizontal, "line": line, "span": span, "outer": outer})
    return edges, box


def field_value(tokens, at, name):
    if at >= len(tokens) or tokens[at] in ("+", ";"):
        raise DefError(f"pin {name}: a field ends without its value")
    return tokens[at], at + 1


def parse_pin(tokens, at):
    """One '- name ... ;' statement of the PINS section, and the index after it."""
    name = tokens[at + 1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    at += 2
    while tokens[at] != ";":
        if tokens[at] != "+":
            raise DefError(f"pin {name}: '{tokens[at]}' where '+' or ';' belongs")
        keyword = tokens[at + 1]
        at += 2
        if keyword == "NET":
            pin["net"], at = field_value(tokens, at, name)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            value, at = field_value(tokens, at, name)
            pin[keyword.lower()] = value
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer, at = field_value(tokens, at, name)
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points, at = read_points(tokens, at)
            if len(points) < (2 if keyword == "LAYER" else 3):
                raise DefError(f"pin {name}: a {keyword} shape on {layer} has {len(points)} points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in PLACEMENTS:
            if port is None:
                raise DefError(f"pin {name}: placed before any shape")
            points, at = read_points(tokens, at)
            if len(points) != 1 or tokens[at] not in ORIENTATIONS:
                raise DefError(f"pin {name}: {keyword} needs one point and an orientation")
            port["place"] = (points[0], tokens[at])
            at += 1
        else:
            raise DefError(f"pin {name}: field '{keyword}' is not read by this script")
    if not pin["ports"] or not any(port["shapes"] for port in pin["ports"]):
        raise DefError(f"pin {name} has no shape")
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {name} has no placement (FIXED, PLACED or COVER)")
    return pin, at + 1


def parse_pins(pins_text):
    tokens = tokens_of(pins_text)
    if len(tokens) < 3 or tokens[0] != "PINS" or tokens[2] != ";":
        raise DefError("the PINS section does not open with 'PINS count ;'")
    declared = int(tokens[1])
    pins = []
    at = 3
    while at < len(tokens):
        if tokens[at] != "-" or at + 1 >= len(tokens):
            raise DefError(f"'{tokens[at]}' where a pin statement belongs")
        try:
            pin, at = parse_pin(tokens, at)
        except IndexError:
            raise DefError(f"pin {tokens[at + 1]} runs past the end of the PINS section") from None
        pins.append(pin)
    if not pins:
        raise DefError("the PINS section holds no pin")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} read")
    return pins


def placed_shapes(pin):
    """Shapes of a pin in die coordinates, as (layer, x0, y0, x1, y1)."""
    shapes = []
    for port in pin["ports"]:
        (px, py), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def touched_edge(shapes, edges):
    """The die edge that a pin reaches and the shape that reaches it, by the longest contact."""
    best = None
    for index, edge in enumerate(edges):
        low, high = edge["span"]
        for shape in shapes:
            _, x0, y0, x1, y1 = shape
            if edge["horizontal"]:
                meets = edge["line"] in (y0, y1)
                contact = min(x1, high) - max(x0, low)
            else:
                meets = edge["line"] in (x0, x1)
                contact = min(y1, high) - max(y0, low)
            if meets and contact > 0 and (best is None or contact > best[2]):
                best = (index, shape, contact)
    return (None, None) if best is None else best[:2]


def microns(value, units):
    return f"{value / units:.3f}"


def edge_title(edge, units):
    axis = "y" if edge["horizontal"] else "x"
    where = f"{axis} = {microns(edge['line'], units)} um"
    if edge["outer"]:
        return f"{edge['side'].capitalize()} edge ({where})"
    return f"Notch, {NOTCH_SIDES[edge['side']]} side ({where})"


def bus_runs(entries):
    """Consecutive pins of one bus with one step in bit and position, as lists of entries."""
    runs = []
    for entry in entries:
        if runs:
            run = runs[-1]
            last = run[-1]
            same = all(entry[key] == last[key] for key in ("bus", "direction", "layer", "size")) and entry["bus"]
            if same and len(run) == 1:
                joins = abs(entry["bit"] - last["bit"]) == 1
            elif same:
                joins = (entry["bit"] - last["bit"] == last["bit"] - run[-2]["bit"]
                         and entry["along"] - last["along"] == last["along"] - run[-2]["along"])
            else:
                joins = False
            if joins:
                run.append(entry)
                continue
        runs.append([entry])
    return runs


def list_table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            mark = "* -" if column == 0 else "  -"
            lines.append(f"{indent}   {mark} {cell}".rstrip())
    return lines


def edge_section(edge, entries, units):
    title = edge_title(edge, units)
    lines = [title, "~" * len(title), ""]
    sizes = sorted({entry["size"] for entry in entries})
    layers = sorted({entry["layer"] for entry in entries})
    along = "x" if edge["horizontal"] else "y"
    count = f"{len(entries)} pins" if len(entries) > 1 else "One pin"
    lines.append(f"{count} on {', '.join(layers)}, {' or '.join(sizes)} um, reach this edge. "
                 f"Positions are the pin centres in {along}.")
    lines.append("")
    rows = []
    for run in bus_runs(sorted(entries, key=lambda entry: entry["along"])):
        first, last = run[0], run[-1]
        if len(run) == 1:
            pins = f"``{first['name']}``"
            position = microns(first["along"], units)
            pitch = ""
        else:
            pins = f"``{first['name']}`` to ``{last['name']}``"
            position = f"{microns(first['along'], units)} to {microns(last['along'], units)}"
            pitch = microns(abs(run[1]["along"] - first["along"]), units)
        rows.append([pins, first["direction"], first["layer"], position, pitch])
    lines += list_table(["Pins", "Direction", "Layer", "Position (um)", "Pitch (um)"], rows)
    lines.append("")
    return lines


def inside_section(pins, units):
    title = "Pins inside the outline"
    lines = [title, "~" * len(title), ""]
    lines.append("These pins reach no edge of the die.")
    lines.append("")
    rows = []
    for pin, shapes in pins:
        layers = sorted({shape[0] for shape in shapes})
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        extent = f"({microns(x0, units)}, {microns(y0, units)}) to ({microns(x1, units)}, {microns(y1, units)})"
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(shapes)), extent])
    lines += list_table(["Pin", "Use", "Layer", "Shapes", "Extent (um)"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"pin_table: {args.def_file} does not exist")
    try:
        design, units, die_text, pins_text, digest = read_def(args.def_file)
        corners = die_outline(die_text)
        edges, box = die_edges(corners)
        pins = parse_pins(pins_text)
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {args.def_file}: {error}")
    print(f"pin_table: read {len(pins)} pins of {design} and a die of {len(edges)} edges from {args.def_file}")

    # Sort the pins by the edge they reach
    on_edge = {}
    inside = []
    for pin in pins:
        shapes = placed_shapes(pin)
        index, shape = touched_edge(shapes, edges)
        if index is None:
            inside.append((pin, shapes))
            continue
        layer, x0, y0, x1, y1 = shape
        edge = edges[index]
        match = BUS_BIT.match(pin["name"])
        on_edge.setdefault(index, []).append({
            "name": pin["name"],
            "bus": match.group(1) if match else "",
            "bit": int(match.group(2)) if match else 0,
            "direction": pin["direction"].lower(),
            "layer": layer,
            "size": f"{microns(x1 - x0, units)} x {microns(y1 - y0, units)}",
            "along": (x0 + x1) / 2 if edge["horizontal"] else (y0 + y1) / 2,
        })
    for index in sorted(on_edge):
        print(f"pin_table: {len(on_edge[index]):4d} pins, {edge_title(edges[index], units)}")
    print(f"pin_table: {len(inside):4d} pins, inside the outline")

    # Write the table
    lines = [
        f".. Generated by scripts/pin_table.py from {args.def_file} (design {design},",
        f"   DEF sha256 {digest}). Do not edit, run 'make pin_table'.",
        "",
        f"The die's bounding box is {microns(box[2] - box[0], units)} x {microns(box[3] - box[1], units)} um "
        f"and its outline has the corners "
        + ", ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in corners) + ".",
        "",
    ]
    for index in sorted(on_edge):
        lines += edge_section(edges[index], on_edge[index], units)
    if inside:
        lines += inside_section(inside, units)
    args.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_table: wrote {args.out}")


if __name__ == "__main__":
    main()
