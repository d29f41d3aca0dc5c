#!/usr/bin/env python3
"""Layout pictures from a DEF."""

import argparse
import collections
import os
import pathlib
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

TOP = "bistort_dqe"
FLAVORS = ("L", "SL", "R")
MACROS = ("fakeram_256x64", "fakeram_256x128")
THREADS = 4

# Units by instance path, checked against the RTL
# Each entry is (label, colour, path patterns, (module, instance, parent module) of each path).
# The search and the traceback sit inside each lane and are matched before the lanes.
UNITS = [
    ("Last-position search", "#59a14f", [r"gen_lane\[\d+\]\.u_lane\.u_search\."],
     [("dqe_last_search", "u_search", "dqe_lane")]),
    ("Traceback", "#e15759", [r"gen_lane\[\d+\]\.u_lane\.u_traceback\."],
     [("dqe_traceback", "u_traceback", "dqe_lane")]),
    ("Lane 0", "#4e79a7", [r"gen_lane\[0\]\."], [("dqe_lane", "u_lane", TOP)]),
    ("Lane 1", "#f28e2b", [r"gen_lane\[1\]\."], [("dqe_lane", "u_lane", TOP)]),
    ("Dispatch", "#b07aa1", [r"u_dispatch\."], [("dqe_dispatch", "u_dispatch", TOP)]),
    ("Rate load", "#edc948", [r"u_rate_load\."], [("dqe_rate_load", "u_rate_load", TOP)]),
    ("Output merge", "#76b7b2", [r"u_out_merge\."], [("dqe_out_merge", "u_out_merge", TOP)]),
    ("Register port and bank", "#ff9da7", [r"u_reg_port\.", r"u_regs\."],
     [("dqe_reg_port", "u_reg_port", TOP), ("dqe_regs", "u_regs", TOP)]),
    ("Reset synchronizers", "#9c755f", [r"u_core_rst\.", r"u_reg_rst\."],
     [("dqe_reset_sync", "u_core_rst", TOP), ("dqe_reset_sync", "u_reg_rst", TOP)]),
]
NO_UNIT = ("Clock tree and repair buffers", "#bab0ac")
UNASSIGNED = ("Logic without a unit", "#6b6b6b")

# SRAM roles by instance path
MEMORIES = [
    (r"gen_lane\[(\d+)\]\.u_lane\.u_coef_mem(\d)\.u_macro", "coef {1}, lane {0}"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_surv_mem\.u_macro", "survivor lane {0}"),
    (r"u_rate_mem(\d)\.u_macro", "rate {0}"),
]
MEMORY_INSTANCES = [
    ("dqe_sram_256x64", "u_coef_mem0", "dqe_lane"),
    ("dqe_sram_256x64", "u_coef_mem1", "dqe_lane"),
    ("dqe_sram_256x128", "u_surv_mem", "dqe_lane"),
    ("dqe_sram_256x64", "u_rate_mem0", TOP),
    ("dqe_sram_256x64", "u_rate_mem1", TOP),
]

# Three SRAMs a lane and two rate tables
SRAM_COUNT = 8

# Routing layers from the lowest up, which is the drawing order
ROUTING_COLOURS = {
    "M2": "#4e79a7",
    "M3": "#59a14f",
    "M4": "#e15759",
    "M5": "#f28e2b",
    "M6": "#b07aa1",
    "M7": "#76b7b2",
    "M8": "#edc948",
    "M9": "#9c755f",
}

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SYNTHESIS_NAME = re.compile(r"_\d+_$|remap\d+$")
CLOCK_TREE_NAME = re.compile(r"clkbuf_")

TEXT = db.TextGenerator.default_generator()


def fail(message):
    sys.exit(f"layout_picture: error: {message}")


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        if not path.is_file():
            fail(f"{path} does not exist")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def statements(lines):
    """Yield the words of each DEF statement, which ends with a semicolon or is an END line."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and (words[-1] == ";" or words[0] == "END"):
            yield words
            words = []


class Design:
    def __init__(self):
        self.units_per_micron = None
        self.die = []
        self.components = []
        self.pins = []
        self.nets = []
        self.wires = {}
        self.declared = {}


def read_def(path, wired=()):
    if not path.is_file():
        fail(f"{path} does not exist")
    design = Design()
    section = None
    with path.open() as handle:
        for words in statements(handle):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design.units_per_micron = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = list(zip(numbers[0::2], numbers[1::2]))
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    design.declared[head] = int(words[1])
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                fail(f"unexpected statement in {section}: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                design.components.append(component_of(words))
            elif section == "PINS":
                design.pins.append(pin_of(words))
            elif section == "NETS":
                design.nets.append(net_of(words))
                if words[1].replace("\\", "") in wired:
                    design.wires[words[1].replace("\\", "")] = segments_of(words)
            # SPECIALNETS and the rest stay unread, so the power grid and wires are left out
    if design.units_per_micron is None or len(design.die) < 2:
        fail(f"{path} has no UNITS or DIEAREA")
    for section, items in (("COMPONENTS", design.components), ("PINS", design.pins), ("NETS", design.nets)):
        if section not in design.declared:
            fail(f"{path} has no {section} section")
        if len(items) != design.declared[section]:
            fail(f"{path} declares {design.declared[section]} {section} and {len(items)} were read")
    return design


def component_of(words):
    name, master = words[1].replace("\\", ""), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            return name, master, x, y, orient
    fail(f"component {name} is not placed")


def pin_of(words):
    name = words[1]
    power = "POWER" in words or "GROUND" in words
    shape = None
    position = None
    for index, word in enumerate(words):
        if word == "LAYER":
            numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            shape = numbers
        elif word in ("PLACED", "FIXED"):
            position = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if position is None:
        fail(f"pin {name} is not placed")
    return name, power, shape, position


def net_of(words):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    return words[1], connections


def segments_of(words):
    """Straight wire segments of a net's routing, as (x0, y0, x1, y1), vias and patches left out."""
    segments = []
    routing = False
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER")
            last = None
            index += 2 if routing else 1
            if routing:
                index += 1
            continue
        if word == "NEW":
            last = None
            index += 2
            continue
        if word == "RECT" and index + 1 < len(words) and words[index + 1] == "(":
            index = words.index(")", index) + 1
            continue
        if routing and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
            index = close + 1
            continue
        index += 1
    return segments


def rtl_instances(rtl_dir):
    """Instances of each module as (module, instance, parent module) triples."""
    found = set()
    for path in sorted(rtl_dir.glob("*.v")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            for match in re.finditer(r"^[ \t]*(\w+)[ \t]*(?:#\s*\(.*?\)\s*)?[ \t]+(\w+)\s*\(", module.group(2), re.M | re.S):
                found.add((match.group(1), match.group(2), module.group(1)))
    return found


def check_rtl_names(rtl_dir):
    found = rtl_instances(rtl_dir)
    print(f"read {len(found)} instances from {rtl_dir}", flush=True)
    wanted = [entry for unit in UNITS for entry in unit[3]] + MEMORY_INSTANCES
    missing = sorted(set(entry for entry in wanted if entry not in found))
    for module, instance, parent in missing:
        print(f"error: the RTL has no {module} {instance} in {parent}", flush=True)
    if missing:
        fail("instance names do not match the RTL")


def unit_by_name(name):
    for index, unit in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in unit[2]):
            return index
    return None


def assign_units(design, outputs):
    """Give each cell a unit by its name, then each unnamed logic cell by its connections."""
    index_of = {}
    kind = []
    unit = []
    for position, (name, master, *_rest) in enumerate(design.components):
        index_of[name] = position
        if master in MACROS:
            kind.append("macro")
            unit.append(None)
        elif PHYSICAL.match(master):
            kind.append("physical")
            unit.append(None)
        elif (named := unit_by_name(name)) is not None:
            kind.append("named")
            unit.append(named)
        elif SYNTHESIS_NAME.match(name):
            kind.append("logic")
            unit.append(None)
        elif CLOCK_TREE_NAME.match(name):
            kind.append("clock")
            unit.append(None)
        else:
            kind.append("buffer")
            unit.append(None)

    # Connect drivers and loads
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, connections in design.nets:
        cells = []
        for name, pin in connections:
            if name == "PIN":
                continue
            if name not in index_of:
                fail(f"net {net} connects to {name}, which is no component")
            cells.append((index_of[name], pin))
        sources = [cell for cell, pin in cells if pin in outputs[design.components[cell][1]]]
        for source in sources:
            for cell, _ in cells:
                if cell != source:
                    loads[source].append(cell)
                    drivers[cell].append(source)

    # Spread units over logic and buffers, loads first
    # The flat netlist keeps hierarchical names on registers and clock gates only,
    # so logic takes the unit of the cells it drives. Only logic that drives no
    # unit looks at its drivers. Buffers pass units on but are drawn grey.
    open_cells = [cell for cell, cell_kind in enumerate(kind) if cell_kind in ("logic", "buffer", "clock")]
    inferred = {}
    for use_drivers in (False, True):
        rounds = 0
        while True:
            rounds += 1
            found = {}
            for cell in open_cells:
                if unit[cell] is not None:
                    continue
                votes = collections.Counter(unit[load] for load in loads[cell] if unit[load] is not None)
                if not votes and use_drivers:
                    votes = collections.Counter(unit[source] for source in drivers[cell] if unit[source] is not None)
                if votes:
                    found[cell] = min(votes, key=lambda choice: (-votes[choice], choice))
            if not found:
                break
            for cell, choice in found.items():
                unit[cell] = choice
            inferred.update(found)
        print(f"spread units over {len(inferred)} cells in {rounds} rounds ({'loads and drivers' if use_drivers else 'loads'})", flush=True)
    return kind, unit, inferred


def to_box(layout, left, bottom, right, top):
    return db.DBox(left, bottom, right, top).to_itype(layout.dbu)


def cell_box(layout, component, sizes):
    _, master, x, y, orient = component
    width, height = (int(round(size / layout.dbu)) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_text(layout, shapes, string, x, y, height, rotate=False, centre=False):
    region = TEXT.text(string, layout.dbu, height / TEXT.dheight())
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    anchor = box.center() if centre else box.p1
    region.move(int(round(x / layout.dbu)) - anchor.x, int(round(y / layout.dbu)) - anchor.y)
    shapes.insert(region)


def notch(layout, die):
    """The largest part of the die's bounding box outside the die, in microns."""
    free = (db.Region(die.bbox()) - db.Region(die)).merged()
    if free.is_empty():
        fail("the die has no notch to hold the legend")
    return max(free.each(), key=lambda polygon: polygon.area()).bbox().to_dtype(layout.dbu)


def add_legend(layout, cell, area, text_layer, height, title, entries, notes):
    """Swatches and labels from the top left of area, with height as the text size."""
    left = area.left + 2.0 * height
    line = area.top - 2.4 * height
    add_text(layout, cell.shapes(text_layer), title, left, line, 1.4 * height)
    line -= 0.8 * height
    for label, layer, small in entries:
        line -= 1.7 * height
        inset = 0.3 * height if small else 0.0
        cell.shapes(layer).insert(to_box(layout, left + inset, line + inset, left + 1.4 * height - inset, line + height - inset))
        add_text(layout, cell.shapes(text_layer), label, left + 2.2 * height, line, height)
    line -= 0.8 * height
    for note in notes:
        line -= 1.3 * height
        add_text(layout, cell.shapes(text_layer), note, left, line, 0.85 * height)
    if line < area.bottom + height:
        fail("the legend does not fit into the notch")


def new_view(layout, background):
    view = lay.LayoutView()
    view.set_config("background-color", background)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", str(THREADS))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    return view


def style(view, layer, colour, frame=None, width=1, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def save(view, path, bounds, width, note):
    """Write the view of bounds (microns) with a margin, and name the generator in the PNG."""
    target = bounds.enlarged(3.0, 3.0)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(str(path), width, height, 0, 2, 0, target, False)

    # Add a text chunk before the end chunk
    data = path.read_bytes()
    body = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    path.write_bytes(data[:end] + chunk + data[end:])
    print(f"wrote {path} ({width} x {height} pixels)", flush=True)


def kit_lefs(with_technology):
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [folder / "asap7_tech_1x_201209.lef"] if with_technology else []
    lefs += [folder / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lefs += [folder / f"{name}.lef" for name in MACROS]
    for path in lefs:
        if not path.is_file():
            fail(f"{path} does not exist")
    return lefs


def draw_units(arguments):
    lefs = kit_lefs(False)
    sizes, outputs = read_lefs(lefs)
    print(f"read {len(sizes)} masters from {len(lefs)} LEF files", flush=True)
    check_rtl_names(arguments.rtl)

    design = read_def(arguments.def_file)
    print(f"read {arguments.def_file}: {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets", flush=True)
    unknown = sorted({master for _, master, *_rest in design.components if master not in sizes})
    if unknown:
        fail(f"no LEF view of {', '.join(unknown[:5])}")

    kind, unit, inferred = assign_units(design, outputs)

    # Count cells by unit
    counts = [[0, 0] for _ in UNITS]
    others = collections.Counter()
    for cell, cell_kind in enumerate(kind):
        if cell_kind in ("physical", "macro", "clock", "buffer"):
            others[cell_kind] += 1
        elif unit[cell] is None:
            others["unassigned"] += 1
        else:
            counts[unit[cell]][cell in inferred] += 1
    print(f"{'unit':<32} {'by name':>8} {'by nets':>8} {'cells':>8}")
    for (label, *_rest), (named, joined) in zip(UNITS, counts):
        print(f"{label:<32} {named:>8} {joined:>8} {named + joined:>8}")
    for key, label in (("clock", "clock tree buffers (grey)"), ("buffer", "repair and port buffers (grey)"),
                       ("unassigned", "logic without a unit"), ("physical", "fill and tap cells, not drawn"),
                       ("macro", "SRAM macros")):
        print(f"{label:<32} {'':>8} {'':>8} {others[key]:>8}")
    sys.stdout.flush()
    empty = [label for (label, *_rest), (named, _) in zip(UNITS, counts) if named == 0]
    if empty:
        fail(f"no cell is named for {', '.join(empty)}")
    if others["macro"] != SRAM_COUNT:
        fail(f"{others['macro']} SRAM macros were found, not {SRAM_COUNT}")

    # Cells by unit
    layout = db.Layout()
    layout.dbu = 1.0 / design.units_per_micron
    top = layout.create_cell(TOP)
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    grey_layer = layout.layer(20, 0)
    unassigned_layer = layout.layer(21, 0)
    for cell, component in enumerate(design.components):
        if kind[cell] in ("physical", "macro"):
            continue
        if kind[cell] in ("clock", "buffer"):
            layer = grey_layer
        elif unit[cell] is None:
            layer = unassigned_layer
        else:
            layer = unit_layers[unit[cell]]
        top.shapes(layer).insert(cell_box(layout, component, sizes))

    # SRAM macros by role
    macro_layer = layout.layer(30, 0)
    label_layer = layout.layer(31, 0)
    for cell, component in enumerate(design.components):
        if kind[cell] != "macro":
            continue
        name = component[0]
        role = next((label.format(*match.groups()) for pattern, label in MEMORIES
                     if (match := re.fullmatch(pattern, name))), None)
        if role is None:
            fail(f"SRAM {name} has no role")
        box = cell_box(layout, component, sizes).to_dtype(layout.dbu)
        top.shapes(macro_layer).insert(box.to_itype(layout.dbu))
        add_text(layout, top.shapes(label_layer), role, box.center().x, box.center().y, 3.2, rotate=True, centre=True)
        print(f"SRAM {name}: {role}", flush=True)

    # Signal pins as marks of a fixed size
    pin_layer = layout.layer(32, 0)
    half = int(round(0.7 / layout.dbu))
    signal_pins = 0
    for name, power, shape, (x, y, _orient) in design.pins:
        if power:
            continue
        if shape:
            x += (shape[0] + shape[2]) // 2
            y += (shape[1] + shape[3]) // 2
        top.shapes(pin_layer).insert(db.Box(x - half, y - half, x + half, y + half))
        signal_pins += 1
    print(f"marked {signal_pins} signal pins", flush=True)
    if signal_pins == 0:
        fail(f"{arguments.def_file} has no signal pins")

    # Die outline
    outline_layer = layout.layer(33, 0)
    if len(design.die) == 2:
        die = db.Polygon(db.Box(*design.die[0], *design.die[1]))
    else:
        die = db.Polygon([db.Point(x, y) for x, y in design.die])
    top.shapes(outline_layer).insert(die)

    # Legend in the notch
    legend_layer = layout.layer(34, 0)
    entries = [(label, unit_layers[index], False) for index, (label, *_rest) in enumerate(UNITS)]
    entries.append((NO_UNIT[0], grey_layer, False))
    if others["unassigned"]:
        entries.append((UNASSIGNED[0], unassigned_layer, False))
    entries += [("SRAM macro", macro_layer, False), ("Signal pin", pin_layer, True)]
    notes = ["Logic cells take the unit of the", "registers they drive.", "Fill and tap cells are not drawn.",
             f"Drawn from {arguments.def_file.name}"]
    add_legend(layout, top, notch(layout, die), legend_layer, 3.4, "Placement by unit", entries, notes)

    # Draw
    view = new_view(layout, "#ffffff")
    for index, (_, colour, *_rest) in enumerate(UNITS):
        style(view, unit_layers[index], colour)
    style(view, grey_layer, NO_UNIT[1])
    style(view, unassigned_layer, UNASSIGNED[1])
    style(view, macro_layer, "#eeeeee", frame="#000000", width=2)
    style(view, label_layer, "#000000")
    style(view, pin_layer, "#000000")
    style(view, outline_layer, "#ffffff", frame="#000000", pattern=1)
    style(view, legend_layer, "#000000")
    save(view, arguments.png, die.bbox().to_dtype(layout.dbu), arguments.width,
         f"Generated by scripts/layout_picture.py units from {arguments.def_file.name}")


def draw_routed(arguments):
    if not arguments.def_file.is_file():
        fail(f"{arguments.def_file} does not exist")
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # Read the DEF with the technology's layer map and every LEF named outright
    # The power grid and the labels are left out, so the signal routing shows.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in kit_lefs(True)]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{arguments.def_file} holds no {TOP}")
    print(f"read {arguments.def_file}: {top.child_instances()} instances and vias", flush=True)

    # Remove the power grid's via arrays
    # The reader leaves out the special wires but still places their vias, which
    # are the generated arrays named after a via rule (via1_2_..., via8_9_...).
    grid_vias = {cell.cell_index() for cell in layout.each_cell() if re.match(r"VIA_via\d_\d_", cell.name)}
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index in grid_vias:
            instance.delete()
            removed += 1
    print(f"removed {removed} power grid vias of {len(grid_vias)} kinds", flush=True)

    # Count the wires of each routing layer
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in ROUTING_COLOURS and top.shapes(index).size() > 0:
            layers[name] = index
    for name in ROUTING_COLOURS:
        print(f"{name}: {top.shapes(layers[name]).size() if name in layers else 0} wire shapes", flush=True)
    missing = [name for name in ("M2", "M3", "M4") if name not in layers]
    if missing:
        fail(f"{arguments.def_file} has no routing on {', '.join(missing)}")
    outline = layout.find_layer(db.LayerInfo("DIEAREA"))
    if outline is None or top.shapes(outline).is_empty():
        fail(f"{arguments.def_file} has no die area")
    die = next(iter(top.shapes(outline).each())).polygon

    # Legend in the notch
    legend_layer = layout.layer(db.LayerInfo("LEGEND"))
    entries = [(name, layers[name], False) for name in ROUTING_COLOURS if name in layers]
    notes = ["Power grid not drawn.", f"Drawn from {arguments.def_file.name}"]
    add_legend(layout, top, notch(layout, die), legend_layer, 5.5, "Signal routing", entries, notes)

    # Draw the routing layers from the lowest up
    view = new_view(layout, "#000000")
    for name, colour in ROUTING_COLOURS.items():
        if name in layers:
            style(view, layers[name], colour)
    style(view, outline, "#000000", frame="#ffffff", pattern=1)
    style(view, legend_layer, "#ffffff")
    save(view, arguments.png, die.bbox().to_dtype(layout.dbu), arguments.width,
         f"Generated by scripts/layout_picture.py routed from {arguments.def_file.name}")


def draw_eco(arguments):
    lefs = kit_lefs(False)
    sizes, _ = read_lefs(lefs)
    if not arguments.cells.is_file():
        fail(f"{arguments.cells} does not exist")
    eco_names = {line.split()[0] for line in arguments.cells.read_text().splitlines() if line.strip()}
    if not eco_names:
        fail(f"{arguments.cells} lists no cell")
    net_names = set()
    if arguments.nets:
        if not arguments.nets.is_file():
            fail(f"{arguments.nets} does not exist")
        net_names = {line.strip() for line in arguments.nets.read_text().splitlines() if line.strip()}
    design = read_def(arguments.def_file, net_names)
    print(f"read {arguments.def_file}: {len(design.components)} components", flush=True)
    missing_nets = sorted(net_names - set(design.wires))
    if missing_nets:
        fail(f"{len(missing_nets)} nets are not in {arguments.def_file}, first {missing_nets[0]}")

    layout = db.Layout()
    layout.dbu = 1.0 / design.units_per_micron
    top = layout.create_cell(TOP)
    cell_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    marker_layer = layout.layer(3, 0)
    found = set()
    half = int(round(1.2 / layout.dbu))
    for component in design.components:
        name, master = component[0].replace("\\", ""), component[1]
        if master not in sizes:
            fail(f"no LEF view of {master}")
        box = cell_box(layout, component, sizes)
        if name in eco_names:
            found.add(name)
            centre = box.center()
            top.shapes(marker_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        elif master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
        elif not re.match(r"(FILLER|TAPCELL|DECAP)", master):
            top.shapes(cell_layer).insert(box)
    missing = sorted(eco_names - found)
    if missing:
        fail(f"{len(missing)} ECO cells are not in {arguments.def_file}, first {missing[0]}")
    print(f"marked {len(found)} ECO cells", flush=True)

    # Wires of the rerouted nets
    wire_layer = layout.layer(4, 0)
    wire_width = int(round(0.5 / layout.dbu))
    drawn = 0
    for name, segments in sorted(design.wires.items()):
        for x0, y0, x1, y1 in segments:
            top.shapes(wire_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], wire_width))
        drawn += 1 if segments else 0
    if net_names:
        print(f"drew the wires of {drawn} of {len(net_names)} rerouted nets", flush=True)

    # Die outline and legend
    outline_layer = layout.layer(33, 0)
    if len(design.die) == 2:
        die = db.Polygon(db.Box(*design.die[0], *design.die[1]))
    else:
        die = db.Polygon([db.Point(x, y) for x, y in design.die])
    top.shapes(outline_layer).insert(die)
    legend_layer = layout.layer(34, 0)
    entries = [(f"{arguments.cell_label} ({len(found)})", marker_layer, False)]
    if net_names:
        entries.append((f"rerouted net ({drawn})", wire_layer, False))
    entries += [(f"{arguments.base} logic cell", cell_layer, False), ("SRAM macro", macro_layer, False)]
    notes = ["ECO cells are drawn as 2.4 um", "squares, so that they show.", "Fill and tap cells are not drawn.",
             f"Drawn from {arguments.def_file.name}"]
    add_legend(layout, top, notch(layout, die), legend_layer, 3.4, arguments.title, entries, notes)

    view = new_view(layout, "#ffffff")
    style(view, cell_layer, "#d9d9d9")
    style(view, macro_layer, "#eeeeee", frame="#000000", width=2)
    style(view, wire_layer, "#1f77b4")
    style(view, marker_layer, "#d62728", frame="#7f0000")
    style(view, outline_layer, "#ffffff", frame="#000000", pattern=1)
    style(view, legend_layer, "#000000")
    save(view, arguments.png, die.bbox().to_dtype(layout.dbu), arguments.width,
         f"Generated by scripts/layout_picture.py eco from {arguments.def_file.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="placement coloured by unit")
    units.add_argument("def_file", type=pathlib.Path)
    units.add_argument("png", type=pathlib.Path)
    units.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    units.add_argument("--width", type=int, default=900)
    routed = commands.add_parser("routed", help="routed view in the kit's layer colours")
    routed.add_argument("def_file", type=pathlib.Path)
    routed.add_argument("png", type=pathlib.Path)
    routed.add_argument("--width", type=int, default=500)
    eco = commands.add_parser("eco", help="placement with the cells of an ECO marked")
    eco.add_argument("def_file", type=pathlib.Path)
    eco.add_argument("png", type=pathlib.Path)
    eco.add_argument("--cells", type=pathlib.Path, required=True, help="the ECO's cell listing")
    eco.add_argument("--width", type=int, default=700)
    eco.add_argument("--nets", type=pathlib.Path, help="nets whose wires are drawn")
    eco.add_argument("--title", default="Release 1.1 ECO")
    eco.add_argument("--base", default="1.0", help="release of the layout's other cells")
    eco.add_argument("--cell-label", default="ECO cell")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    if arguments.command == "units":
        draw_units(arguments)
    elif arguments.command == "eco":
        draw_eco(arguments)
    else:
        draw_routed(arguments)


if __name__ == "__main__":
    main()
