"""Cells, nets and clock paths of a flat netlist or DEF."""

import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
LOCKUP_NAME = re.compile(r"^scan_lockup_\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def fail(message):
    """Stop with a message that names the script."""
    sys.exit(f"{Path(sys.argv[0]).stem}: {message}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Sizes, classes and pin directions of every MACRO of the LEF files."""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            fail(f"LEF {path} does not exist")
        master = None
        pin = None
        definitions = False
        for line in path.read_text().splitlines():
            words = line.split()
            if not words or definitions and words[:2] != ["END", "PROPERTYDEFINITIONS"]:
                continue
            definitions = words[0] == "PROPERTYDEFINITIONS"
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    for master in masters.values():
        if master.width is None:
            fail(f"LEF MACRO {master.name} has no SIZE")
    return masters


class Design:
    """Instances with their masters and pin nets, and the top ports."""

    def __init__(self, source, kind):
        self.source = source
        self.kind = kind
        self.masters = {}
        self.pins = {}
        self.ports = {}

    def drivers_and_loads(self, lef):
        """The driving pin and the load pins of each net, directions from the LEF."""
        drivers = {}
        loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = ("port", port)
            else:
                loads[port].append(("port", port))
        for name, pins in self.pins.items():
            master = lef.get(self.masters[name])
            if master is None:
                continue
            for pin, net in pins.items():
                direction = master.pins.get(pin)
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads[net].append((name, pin))
        return drivers, loads


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def split_bits(expression):
    """Single-bit nets of a pin connection, concatenations split."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    bits = []
    for part in re.findall(r"\\\S+\s|[^,\s][^,]*", expression):
        part = part.strip()
        if part and not re.match(r"^\d*'[bhd]", part):
            bits.append(unescape(part))
    return bits


def read_verilog(path):
    """A flat Verilog netlist, as written by the layout tool."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    design = Design(path, "netlist")
    for statement in text.split(";"):
        head = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if head:
            for port in head.group(4).split(","):
                port = unescape(port.strip())
                if head.group(2) is None:
                    design.ports[port] = head.group(1)
                    continue
                high, low = int(head.group(2)), int(head.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    design.ports[f"{port}[{bit}]"] = head.group(1)
            continue
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w[\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), unescape(match.group(2))
        if master in modules:
            fail(f"{master} is a module of the netlist, flatten it first")
        if name in design.masters:
            fail(f"instance {name} is declared twice")
        design.masters[name] = master
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        design.pins[name] = pins
    return design


def read_def(path):
    """A DEF: COMPONENTS, PINS and the pin lists of NETS."""
    text = Path(path).read_text()
    design = Design(path, "DEF")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail("the DEF has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        design.masters[name.replace("\\", "")] = master
        design.pins[name.replace("\\", "")] = {}
    if len(design.masters) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} cells, {len(design.masters)} read")
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if pins:
        for entry in pins.group(1).split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
            if match:
                design.ports[match.group(1).replace("\\", "")] = match.group(2).lower()
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not nets:
        fail("the DEF has no NETS section")
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=\+|;)", nets.group(1), re.S | re.M):
        net = entry.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2)):
            instance = instance.replace("\\", "")
            if instance != "PIN" and instance in design.pins:
                design.pins[instance][pin.replace("\\", "")] = net
    return design


def read_design(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open() as stream:
        start = stream.read(100000)
    is_def = path.suffix.lower() == ".def" or re.search(r"^\s*DESIGN\s+\S+\s*;", start, re.M)
    return read_def(path) if is_def else read_verilog(path)


def check_masters(design, lef):
    missing = sorted({master for master in design.masters.values() if master not in lef})
    if missing:
        fail(f"{len(missing)} masters have no LEF view, first {', '.join(missing[:5])}")


class ClockPaths:
    """The clock path behind every register, latch, clock gate and macro clock pin.

    Each clock pin is traced back through buffers and inverters. A clock gate on
    the way is noted and the trace goes on from its CLK input, until a port is
    reached. Every buffer and inverter seen on a trace is a clock tree cell.
    """

    def __init__(self, design, lef):
        self.design = design
        self.tree = set()
        self.gates = {}
        self.roots = {}
        self.faults = []
        drivers, _ = design.drivers_and_loads(lef)
        for name, master in design.masters.items():
            if REGISTER.match(master) or LATCH.match(master) or CLOCK_GATE.match(master):
                clock_pins = ["CLK"]
            elif lef[master].kind.startswith("BLOCK"):
                clock_pins = [pin for pin in lef[master].pins if pin in ("clk", "CLK", "clock")]
            else:
                continue
            for pin in clock_pins:
                net = design.pins[name].get(pin)
                if net is None:
                    self.faults.append(f"{name}/{pin} is unconnected")
                    continue
                gates, root = self.trace(net, drivers)
                if not CLOCK_GATE.match(master):
                    self.gates[name] = gates
                self.roots[name] = root

    def trace(self, net, drivers):
        gates = []
        seen = set()
        while True:
            if net in seen:
                self.faults.append(f"clock net {net} is in a loop")
                return gates, None
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                self.faults.append(f"clock net {net} has no driver")
                return gates, None
            instance, pin = driver
            if instance == "port":
                return gates, pin
            master = self.design.masters[instance]
            if CLOCK_GATE.match(master):
                gates.append(instance)
                net = self.design.pins[instance].get("CLK")
            elif BUFFER.match(master):
                self.tree.add(instance)
                net = self.design.pins[instance].get("A")
            else:
                self.faults.append(f"clock net {net} is driven by {instance} ({master})")
                return gates, None
            if net is None:
                self.faults.append(f"{instance} has no clock input")
                return gates, None


def category(name, master, lef, clocks):
    """What a cell is, for counting: each instance gets exactly one category."""
    if PHYSICAL.match(master):
        return {"TAPCELL": "tap", "FILLER": "filler", "DECAP": "decap"}[PHYSICAL.match(master).group(1)]
    if lef[master].kind.startswith("BLOCK"):
        return "SRAM macro"
    if LOCKUP_NAME.match(name) and LATCH.match(master):
        return "lockup latch"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if name in clocks.tree:
        return "clock tree buffer"
    if REGISTER.match(master):
        return "register"
    if LATCH.match(master):
        return "latch"
    return "logic"


def flavor(master):
    match = CELL_NAME.match(master)
    if not match or match.group(2) not in FLAVORS:
        return None
    return FLAVORS[match.group(2)]


def lanes_of(names):
    return sorted({int(match.group(1)) for match in map(re.compile(r"^gen_lane\[(\d+)\]\.").match, names) if match})


def unit_names(lanes):
    """Units in report order."""
    units = []
    for lane in lanes:
        units += [f"gen_lane[{lane}]", f"gen_lane[{lane}] last-position search", f"gen_lane[{lane}] traceback"]
    return units + ["dispatch", "rate load", "output merge", "register port", "register bank"]


def unit_of(name):
    """The unit of an instance from its hierarchical name, or None."""
    match = re.match(r"^gen_lane\[(\d+)\]\.u_lane\.(u_search\.|u_traceback\.)?", name)
    if match:
        part = {"u_search.": " last-position search", "u_traceback.": " traceback"}.get(match.group(2), "")
        return f"gen_lane[{match.group(1)}]{part}"
    top = {"u_dispatch": "dispatch", "u_rate_load": "rate load", "u_out_merge": "output merge",
           "u_reg_port": "register port", "u_regs": "register bank"}
    return top.get(name.split(".")[0]) if "." in name else None


def name_group(name):
    """A short group for a name with no unit: the top instance, or the name with N for its numbers."""
    if "." in name:
        return name.split(".")[0] + ".*"
    if name.startswith("clkbuf_"):
        return "clkbuf_*"
    return re.sub(r"\d+", "N", name)
