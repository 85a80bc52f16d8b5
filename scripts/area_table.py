#!/usr/bin/env python3
"""Standard-cell area of a layout by cause"""

import argparse
import collections
import csv
import glob
import os
import re
import sys
import time

PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_\d+$|^sky130_fd_sc_hd__tapvpwrvgnd_1$")
TIE_MASTER = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
CLOCK_GATE_MASTER = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MASTER_PARTS = re.compile(r"^(sky130_fd_sc_hd__)(\w+?)_(\d+)$")
# Cells of one logic function under other family names; a swap among them is a resize
SAME_FUNCTION = [
    (re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$"), "inv"),
    (re.compile(r"^(buf|clkbuf|bufbuf)$"), "buf"),
]

# Layout rows in table order: (key, section, label). The table and the sum check go by this list.
ROWS = [
    ("synth", "1", "Synthesized logic, at synthesized masters"),
    ("scan", "2", "Scan: scan twin minus plain flip-flop"),
    ("sizing", "3", "Sizing of kept synthesized cells (signed)"),
    ("clock_tree", "4", "Clock tree"),
    ("planned_tree", "4", "Planned trees: core reset and scan_en"),
    ("clock_gate", "4", "Clock gates (synthesized, kept; at synthesized master)"),
    ("tie_synth", "4", "Tie cells: synthesized (kept; at synthesized master)"),
    ("tie_split", "4", "Tie cells: added by tie repair, named after their load"),
    ("slew", "5", "Repair: slew, capacitance and fanout"),
    ("rebuffer", "5", "Repair: setup buffers (rebuffer)"),
    ("hold", "5", "Repair: hold"),
    ("port", "5", "Repair: port buffers"),
    ("antenna_buffer", "5", "Repair: antenna buffers"),
    ("antenna_diode", "5", "Repair: antenna diodes"),
    ("remap", "6", "Rebuilt cones: area after (remap cells)"),
    ("spare_cell", "7", "Spares: cells"),
    ("spare_tie", "7", "Spares: tie cells"),
    ("spare_diode", "7", "Spares: diodes"),
    ("unclassified", "-", "Unclassified"),
]
# Rows that change the area of cells counted in another row; their counts are not added
DELTA_ROWS = ("scan", "sizing")

# Layout-only cells by name, tried in order after the synthesized names
NAME_RULES = [
    (re.compile(r"^spare_\d+_tie$"), "spare_tie"),
    (re.compile(r"^spare_\d+_diode_"), "spare_diode"),
    (re.compile(r"^spare_\d+_"), "spare_cell"),
    (re.compile(r"^(clkbuf_|clkinv_|clkload|clk_trunk_)|_clk\d+_buffer$"), "clock_tree"),
    (re.compile(r"^tree_"), "planned_tree"),
    (re.compile(r"^remap\d+$"), "remap"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(load_slew|max_cap|fanout|wire|max_length)\d+$"), "slew"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^(antbuf|antload)\d+$"), "antenna_buffer"),
    (re.compile(r"^ANTENNA_\d+$"), "antenna_diode"),
]
TIE_SPLIT_NAME = re.compile(r"^(.+)_\d+$")
# Buffers of the repair trees that --nets follows
TREE_BUFFER_NAME = re.compile(r"^(rebuffer|load_slew|max_cap|fanout|wire|max_length)\d+$")

SPAN_BINS = [(0, 100, "< 100"), (100, 300, "100-300"), (300, 1000, "300-1000"), (1000, 3000, "1000-3000"),
             (3000, float("inf"), ">= 3000")]
SINK_BINS = [(0, 2, "1"), (2, 5, "2-4"), (5, 17, "5-16"), (17, 65, "17-64"), (65, 257, "65-256"),
             (257, float("inf"), "> 256")]
DEPTH_BINS = [(1, 2, "1"), (2, 3, "2"), (3, 5, "3-4"), (5, 9, "5-8"), (9, 17, "9-16"), (17, 33, "17-32"),
              (33, float("inf"), "> 32")]
SLACK_BINS = [(-float("inf"), -0.5, "< -0.5"), (-0.5, -0.2, "-0.5..-0.2"), (-0.2, 0.0, "-0.2..0"),
              (0.0, 0.3, "0..0.3"), (0.3, float("inf"), ">= 0.3")]

OUTPUT_PORT_UNIT = "(output ports)"
NO_UNIT = "(reaches no register, macro or port)"

started = time.monotonic()


def progress(message):
    print(f"[{time.monotonic() - started:6.1f}s] {message}", file=sys.stderr, flush=True)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def unit_of(name, depth=3):
    """A register's unit: its path without the leaf, indexes collapsed, at most depth levels."""
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read the {what}: {error.strerror}: {path}")


# ---------------------------------------------------------------------------------------- LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.pins = {}          # pin name -> INPUT, OUTPUT or INOUT
        self.clock_pins = set()

    @property
    def sequential(self):
        return bool(self.clock_pins) and not self.block

    @property
    def clock_gate(self):
        return bool(CLOCK_GATE_MASTER.match(self.name))


def read_lef(paths):
    masters = {}
    for path in paths:
        progress(f"reading LEF {path}")
        master = pin = None
        with open_input(path, "LEF") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif key == "END" and len(words) >= 2 and words[1] == master.name:
                    if master.area is None:
                        fail(f"{path}:{number}: MACRO {master.name} has no SIZE")
                    master = pin = None
                elif key == "SIZE":
                    try:
                        master.area = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read SIZE of {master.name}: {line.strip()}")
                elif key == "CLASS" and pin is None:
                    master.block = len(words) > 1 and words[1] == "BLOCK"
                elif key == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = None
                elif key == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif key == "USE" and pin is not None and len(words) > 1 and words[1].rstrip(";") == "CLOCK":
                    master.clock_pins.add(pin)
    if not masters:
        fail("the LEF files name no MACRO")
    return masters


# ----------------------------------------------------------------------------------- netlist

class Netlist:
    """Cells with their pin connections, and nets' drivers and loads, of a flat netlist."""

    def __init__(self):
        self.master = {}                                  # cell -> master name
        self.pins = collections.defaultdict(list)          # cell -> [(pin, net)]
        self.driver = {}                                   # net -> (cell, pin); cell "PIN" for a port
        self.loads = collections.defaultdict(list)         # net -> [(cell, pin)]
        self.output_ports = {}                             # port -> net
        self.clock_nets = set()

    def connect(self, cell, pin, net, masters, where):
        master = masters[self.master[cell]]
        if pin not in master.pins:
            fail(f"{where}: {master.name} has no pin {pin} (cell {cell})")
        direction = master.pins[pin]
        self.pins[cell].append((pin, net))
        if direction == "OUTPUT":
            if net in self.driver and self.driver[net] != (cell, pin):
                fail(f"{where}: net {net} has two drivers, {self.driver[net]} and {cell}/{pin}")
            self.driver[net] = (cell, pin)
        elif direction == "INPUT":
            self.loads[net].append((cell, pin))

    def output_nets(self, cell):
        return [net for pin, net in self.pins[cell] if self.driver.get(net) == (cell, pin)]


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def verilog_tokens(handle, path):
    """Statements of a structural Verilog file, as lists of (kind, text), line by line."""
    statement = []
    in_comment = False
    for number, line in enumerate(handle, 1):
        if in_comment:
            end = line.find("*/")
            if end < 0:
                continue
            line = line[end + 2:]
            in_comment = False
        while True:
            start = line.find("/*")
            if start < 0 or (0 <= line.find("//") < start):
                break
            end = line.find("*/", start + 2)
            if end < 0:
                line = line[:start]
                in_comment = True
                break
            line = line[:start] + " " + line[end + 2:]
        comment = line.find("//")
        if comment >= 0 and "\\" not in line[:comment]:
            line = line[:comment]
        for match in VERILOG_TOKEN.finditer(line):
            escaped, name, constant, number_token, other = match.groups()
            if escaped is not None:
                statement.append(("id", escaped))
            elif name is not None:
                statement.append(("id", name))
            elif constant is not None:
                statement.append(("const", constant))
            elif number_token is not None:
                statement.append(("num", number_token))
            elif other == ";":
                yield number, statement
                statement = []
            else:
                statement.append(("op", other))
    if statement and statement != [("id", "endmodule")]:
        fail(f"{path}: the file ends inside a statement")


def read_verilog(path, masters):
    """The synthesized flat netlist: cells and their connections, by the LEF pin directions."""
    progress(f"reading the synthesized netlist {path}")
    netlist = Netlist()
    buses = {}
    modules = 0
    with open_input(path, "synthesized netlist") as handle:
        for number, tokens in verilog_tokens(handle, path):
            where = f"{path}:{number}"
            if tokens and tokens[0] == ("id", "endmodule"):
                tokens = tokens[1:]
            if not tokens:
                continue
            head = tokens[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    fail(f"{where}: a second module; the netlist must be flat")
                continue
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = tokens[1:]
                if rest and rest[0] == ("op", "["):
                    try:
                        msb, lsb = int(rest[1][1]), int(rest[3][1])
                    except (IndexError, ValueError):
                        fail(f"{where}: cannot read the range of a {head} declaration")
                    width = (msb, lsb)
                    rest = rest[5:]
                for kind, text in rest:
                    if kind == "id":
                        if width:
                            buses[text] = width
                        if head == "output":
                            for bit in expand_bus(text, width):
                                netlist.output_ports[bit] = bit
                        if head == "input":
                            for bit in expand_bus(text, width):
                                netlist.driver[bit] = ("PIN", bit)
                continue
            if head == "assign":
                fail(f"{where}: assign statements are not supported in the flat netlist")
            if tokens[0][0] != "id" or len(tokens) < 3 or tokens[1][0] != "id" or tokens[2] != ("op", "("):
                fail(f"{where}: cannot read this statement: {' '.join(t for _, t in tokens[:8])}")
            master, cell = tokens[0][1], tokens[1][1]
            if master not in masters:
                fail(f"{where}: unknown master {master} (cell {cell})")
            if cell in netlist.master:
                fail(f"{where}: cell {cell} appears twice")
            netlist.master[cell] = master
            for pin, nets in verilog_connections(tokens[2:], buses, where):
                lef_pins = masters[master].pins
                if len(nets) == 1 and pin in lef_pins:
                    if nets[0] is not None:
                        netlist.connect(cell, pin, nets[0], masters, where)
                    continue
                for index, net in enumerate(reversed(nets)):
                    if net is not None:
                        netlist.connect(cell, f"{pin}[{index}]", net, masters, where)
    if not modules:
        fail(f"{path}: no module")
    return netlist


def expand_bus(name, width):
    if not width:
        return [name]
    msb, lsb = width
    step = 1 if lsb >= msb else -1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def verilog_connections(tokens, buses, where):
    """(pin, [net, ...]) of a named port list; nets most significant first, None for constants."""
    position = 1                      # past the opening parenthesis
    connections = []
    while position < len(tokens):
        token = tokens[position]
        if token == ("op", ")"):
            return connections
        if token == ("op", ","):
            position += 1
            continue
        if token != ("op", ".") or tokens[position + 1][0] != "id" or tokens[position + 2] != ("op", "("):
            fail(f"{where}: cannot read the pin list near {' '.join(t for _, t in tokens[position:position + 6])}")
        pin = tokens[position + 1][1]
        position += 3
        depth = 0
        expression = []
        while True:
            if position >= len(tokens):
                fail(f"{where}: unbalanced parentheses in the connection of pin {pin}")
            token = tokens[position]
            if token == ("op", "("):
                depth += 1
            elif token == ("op", ")"):
                if depth == 0:
                    break
                depth -= 1
            expression.append(token)
            position += 1
        position += 1
        connections.append((pin, verilog_nets(expression, buses, where, pin)))
    fail(f"{where}: the pin list does not close")


def verilog_nets(expression, buses, where, pin):
    if not expression:
        return []
    items = expression
    if expression[0] == ("op", "{"):
        if expression[-1] != ("op", "}"):
            fail(f"{where}: cannot read the concatenation on pin {pin}")
        items = expression[1:-1]
    nets = []
    position = 0
    while position < len(items):
        kind, text = items[position]
        if kind == "op" and text == ",":
            position += 1
            continue
        if kind == "const":
            size = text.split("'")[0]
            nets.extend([None] * (int(size) if size else 1))
            position += 1
            continue
        if kind != "id":
            fail(f"{where}: cannot read the connection of pin {pin}: {text}")
        if position + 1 < len(items) and items[position + 1] == ("op", "["):
            if items[position + 3] == ("op", "]"):
                nets.append(f"{text}[{items[position + 2][1]}]")
                position += 4
            elif items[position + 3] == ("op", ":") and items[position + 5] == ("op", "]"):
                nets.extend(expand_bus(text, (int(items[position + 2][1]), int(items[position + 4][1]))))
                position += 6
            else:
                fail(f"{where}: cannot read the bit select on pin {pin}")
            continue
        nets.extend(expand_bus(text, buses.get(text)))
        position += 1
    return nets


# ---------------------------------------------------------------------------------------- DEF

COMPONENT_KEYWORDS_WITH_ONE = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}          # name -> master
        self.origin = {}              # name -> (x, y) in DEF units
        self.declared_components = None
        self.pins = {}                # port -> (direction, net, (x, y) or None)
        self.nets = {}                # net -> [(cell or "PIN", pin)]
        self.clock_nets = set()
        self.declared_nets = None


def parse_component(statement, where):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        fail(f"{where}: cannot parse this component: {statement[:200]}")
    name, master = unescape(tokens[1]), tokens[2]
    origin = None
    position = 3
    end = len(tokens) - 1
    try:
        while position < end:
            if tokens[position] != "+":
                raise ValueError(tokens[position])
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[position] != "(" or tokens[position + 3] != ")":
                    raise ValueError(keyword)
                origin = (int(tokens[position + 1]), int(tokens[position + 2]))
                position += 5
            elif keyword == "UNPLACED":
                pass
            elif keyword in COMPONENT_KEYWORDS_WITH_ONE:
                position += 1
            elif keyword == "HALO":
                position += 5 if tokens[position] == "SOFT" else 4
            elif keyword == "ROUTEHALO":
                position += 3
            elif keyword in ("GENERATE", "PROPERTY"):
                while position < end and tokens[position] != "+":
                    position += 1
            else:
                raise ValueError(keyword)
        if position != end:
            raise ValueError("end")
    except (IndexError, ValueError):
        fail(f"{where}: cannot parse this component: {statement[:200]}")
    return name, master, origin


def read_def(path, want_nets, masters=None):
    """COMPONENTS (and, if asked, PINS and NETS) of a DEF, line by line."""
    progress(f"reading the layout {path}" + ("" if want_nets else " (components)"))
    layout = Layout(path)
    section = None
    statement = []
    net = None                # current net's connection list while in its connection part
    net_name = None
    net_state = 0             # 0: between nets, 1: connection part, 2: routing and properties
    start_line = 0
    size = os.path.getsize(path) if os.path.exists(path) else 0
    next_report = 50 << 20
    done = 0
    with open_input(path, "layout (DEF)") as handle:
        for number, line in enumerate(handle, 1):
            done += len(line)
            if done >= next_report:
                progress(f"  {done >> 20} of {size >> 20} MB, line {number:,}")
                next_report += 50 << 20
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4 and words[1] == "DISTANCE":
                    layout.units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    layout.declared_components = int(words[1])
                elif words[0] == "PINS" and want_nets:
                    section = "PINS"
                elif words[0] == "NETS" and want_nets:
                    section = "NETS"
                    layout.declared_nets = int(words[1])
                    net_state = 0
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                continue
            if section == "NETS":
                if net_state == 2:
                    if "USE" in line and re.search(r"\+\s*USE\s+CLOCK\b", line):
                        layout.clock_nets.add(net_name)
                    if line.rstrip().endswith(";"):
                        net_state = 0
                    continue
                text = line.strip()
                if net_state == 0:
                    if not text or text.startswith("#"):
                        continue
                    if text.startswith("END NETS"):
                        section = None
                        continue
                    if not text.startswith("- "):
                        fail(f"{path}:{number}: cannot parse this line in NETS: {text[:200]}")
                    words = text.split(None, 2)
                    net_name = unescape(words[1])
                    if net_name in layout.nets:
                        fail(f"{path}:{number}: net {net_name} appears twice")
                    net = layout.nets[net_name] = []
                    text = words[2] if len(words) > 2 else ""
                    net_state = 1
                # Connection part: ( comp pin ) groups up to the first + outside them, or the ;
                text = re.sub(r"\+\s*SYNTHESIZED\s*\)", ")", text) if "SYNTHESIZED" in text else text
                plus = text.find("+")
                semicolon = text.find(";")
                cut = min([i for i in (plus, semicolon) if i >= 0], default=-1)
                head = text if cut < 0 else text[:cut]
                for cell, pin in CONNECTION.findall(head):
                    net.append((unescape(cell), unescape(pin)))
                if CONNECTION.sub("", head).strip():
                    fail(f"{path}:{number}: cannot parse this line in NETS: {line.strip()[:200]}")
                if cut >= 0:
                    tail = text[cut:]
                    if re.search(r"\+\s*USE\s+CLOCK\b", tail):
                        layout.clock_nets.add(net_name)
                    net_state = 0 if tail.rstrip().endswith(";") else 2
                continue
            text = line.strip()
            if not statement:
                if not text or text.startswith("#"):
                    continue
                if text.startswith("END "):
                    if text.split()[1] != section:
                        fail(f"{path}:{number}: {text} inside {section}")
                    if section == "COMPONENTS" and not want_nets:
                        section = None
                        break
                    section = None
                    continue
                if not text.startswith("-"):
                    fail(f"{path}:{number}: cannot parse this line in {section}: {text[:200]}")
                start_line = number
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            where = f"{path}:{start_line}"
            if section == "COMPONENTS":
                name, master, origin = parse_component(joined, where)
                if masters is not None and master not in masters:
                    fail(f"{where}: unknown master {master} (component {name})")
                if name in layout.components:
                    fail(f"{where}: component {name} appears twice")
                layout.components[name] = master
                if origin is not None:
                    layout.origin[name] = origin
            elif section == "PINS":
                parse_pin(layout, joined, where)
    if section is not None or statement:
        fail(f"{path}: the file ends inside {section or 'a statement'}")
    if layout.declared_components is None:
        fail(f"{path}: no COMPONENTS section")
    if len(layout.components) != layout.declared_components:
        fail(f"{path}: COMPONENTS declares {layout.declared_components} and lists {len(layout.components)}")
    if want_nets:
        if layout.declared_nets is None:
            fail(f"{path}: no NETS section")
        if len(layout.nets) != layout.declared_nets:
            fail(f"{path}: NETS declares {layout.declared_nets} and lists {len(layout.nets)}")
        if not layout.units:
            fail(f"{path}: no UNITS DISTANCE MICRONS")
    progress(f"  {len(layout.components):,} components" + (f", {len(layout.nets):,} nets" if want_nets else ""))
    return layout


def parse_pin(layout, statement, where):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"{where}: cannot parse this pin: {statement[:200]}")
    name = unescape(tokens[1])
    direction = net = location = None
    for i, token in enumerate(tokens):
        if token == "+" and i + 2 < len(tokens):
            keyword = tokens[i + 1]
            if keyword == "NET":
                net = unescape(tokens[i + 2])
            elif keyword == "DIRECTION":
                direction = tokens[i + 2]
            elif keyword in ("PLACED", "FIXED", "COVER") and location is None:
                try:
                    location = (int(tokens[i + 3]), int(tokens[i + 4]))
                except (IndexError, ValueError):
                    fail(f"{where}: cannot parse the location of pin {name}")
    layout.pins[name] = (direction, net or name, location)


def layout_netlist(layout, masters):
    """The layout's connectivity from its NETS, by LEF pin directions and the PINS directions."""
    progress("building the layout netlist")
    netlist = Netlist()
    netlist.master = {name: master for name, master in layout.components.items()
                      if not PHYSICAL.match(master)}
    for port, (direction, net, _) in layout.pins.items():
        if direction == "OUTPUT":
            netlist.output_ports[port] = net
    for net, connections in layout.nets.items():
        for cell, pin in connections:
            if cell == "PIN":
                direction = layout.pins.get(pin, (None,))[0]
                if direction == "INPUT":
                    netlist.driver[net] = ("PIN", pin)
                elif direction == "OUTPUT":
                    netlist.loads[net].append(("PIN", pin))
                continue
            if cell not in netlist.master:
                if cell in layout.components:
                    continue          # a physical cell on a signal net, if any
                fail(f"{layout.path}: net {net} connects {cell}, which is not a component")
            netlist.connect(cell, pin, net, masters, f"{layout.path}: net {net}")
    netlist.clock_nets = set(layout.clock_nets)
    return netlist


# --------------------------------------------------------------------------------- unit search

def endpoint_sources(netlist, masters, unit_of_sequential):
    """The search's sources: (endpoint name, net, unit) of every register and clock gate input
    but its clock, every macro input off the clock and every output port, in netlist order."""
    sources = []
    for cell, master_name in netlist.master.items():
        master = masters[master_name]
        if not (master.block or master.sequential):
            continue
        unit = unit_of_sequential(cell, master)
        for pin, net in netlist.pins[cell]:
            if master.pins.get(pin) != "INPUT" or pin in master.clock_pins or net in netlist.clock_nets:
                continue
            sources.append((f"{cell}/{pin}", net, unit))
    for port, net in netlist.output_ports.items():
        sources.append((port, net, OUTPUT_PORT_UNIT))
    return sources


def nearest_endpoint(netlist, masters, sources):
    """One multi-source breadth-first search backwards from the sources through combinational
    cells: each combinational cell gets the unit and endpoint of the nearest source that its
    output reaches (ties go to the source listed first). Returns {cell: (unit, endpoint, level)}."""
    found = {}
    frontier = []
    for endpoint, net, unit in sources:
        frontier.append((net, unit, endpoint))
    level = 0
    while frontier:
        level += 1
        following = []
        for net, unit, endpoint in frontier:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            cell = driver[0]
            if cell in found:
                continue
            master = masters[netlist.master[cell]]
            if master.block or master.sequential:
                continue
            found[cell] = (unit, endpoint, level)
            for pin, input_net in netlist.pins[cell]:
                if master.pins.get(pin) == "INPUT":
                    following.append((input_net, unit, endpoint))
        frontier = following
    return found


# ------------------------------------------------------------------------------- classification

def function_of(master_name):
    """Logic function of a master: its name without the drive, with equivalent families merged."""
    match = MASTER_PARTS.match(master_name)
    if not match:
        return master_name
    function = match.group(2)
    for pattern, merged in SAME_FUNCTION:
        if pattern.match(function):
            return merged
    return function


def scan_twin(master_name, masters, drive=None):
    match = MASTER_PARTS.match(master_name)
    if not match:
        return None
    twin = f"{match.group(1)}s{match.group(2)}_{drive or match.group(3)}"
    return twin if twin in masters else None


def classify(name, master, synth_master, layout_names):
    """The row of one layout component, a standard cell that is not fill, decap or tap."""
    if synth_master is not None:
        return "synth"       # refined by the caller into register, logic, clock gate or tie
    for pattern, row in NAME_RULES:
        if pattern.search(name):
            return row
    if TIE_MASTER.match(master):
        match = TIE_SPLIT_NAME.match(name)
        if match and match.group(1) in layout_names:
            return "tie_split"
    return "unclassified"


class Table:
    def __init__(self):
        self.area = collections.Counter()
        self.cells = collections.Counter()
        self.units = collections.defaultdict(lambda: [0, 0.0])      # row 1 by unit
        self.notes = collections.defaultdict(list)
        self.unclassified = collections.Counter()
        self.kinds = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
        self.memo = {}


CLOCK_KINDS = [
    (re.compile(r"^clkbuf_leaf_"), "leaf buffers"),
    (re.compile(r"^clk_trunk_"), "trunk"),
    (re.compile(r"_clk\d+_buffer$"), "SRAM clock-pin buffers"),
    (re.compile(r"^clkbuf_"), "other clock buffers"),
    (re.compile(r"^clkinv_"), "clock inverters"),
    (re.compile(r"^clkload"), "dummy loads"),
]


def name_kind(row, name):
    """Sub-row of a layout-only cell: its name's kind, such as load_slew or leaf buffers."""
    if row == "clock_tree":
        for pattern, label in CLOCK_KINDS:
            if pattern.search(name):
                return label
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", name)
    return match.group(1) if match else row


def name_pattern(name):
    return re.sub(r"\d+", "N", name)


def build_table(layout, synth, masters, synth_units, place_layout):
    progress("classifying the layout's cells")
    table = Table()
    total_area = 0.0
    total_cells = 0
    excluded = collections.Counter()
    excluded_area = collections.Counter()
    layout_names = layout.components
    sizing = {"up": 0, "down": 0, "up_area": 0.0, "down_area": 0.0}
    sizing_parts = collections.defaultdict(lambda: [0, 0.0])
    scan = {"twin": [0, 0.0], "redrive": [0, 0.0, 0.0], "kept_plain": 0, "other": []}
    function_changes = collections.Counter()
    for name, master_name in layout.components.items():
        master = masters[master_name]
        if PHYSICAL.match(master_name):
            excluded[re.sub(r"_\d+$", "", master_name.split("__")[-1])] += 1
            excluded_area[re.sub(r"_\d+$", "", master_name.split("__")[-1])] += master.area
            continue
        if master.block:
            excluded["macro"] += 1
            excluded_area["macro"] += master.area
            continue
        # The layout's own total, summed apart from the rows
        total_area += master.area
        total_cells += 1
        synth_master_name = synth.master.get(name)
        if synth_master_name is not None and masters[synth_master_name].block:
            fail(f"{layout.path}: {name} is a macro in the synthesized netlist and {master_name} in the layout")
        row = classify(name, master_name, synth_master_name, layout_names)
        if row != "synth":
            table.area[row] += master.area
            table.cells[row] += 1
            if row == "unclassified":
                table.unclassified[(name_pattern(name), master_name)] += 1
            else:
                kind = table.kinds[row][name_kind(row, name)]
                kind[0] += 1
                kind[1] += master.area
            continue
        synth_master = masters[synth_master_name]
        before = synth_master.area
        delta = master.area - before
        if synth_master.clock_gate:
            row, part = "clock_gate", "clock gates"
        elif TIE_MASTER.match(synth_master_name):
            row, part = "tie_synth", "tie cells"
        elif synth_master.sequential:
            row, part = "synth", "registers"
        else:
            row, part = "synth", "logic"
        table.area[row] += before
        table.cells[row] += 1
        if row == "synth":
            unit = unit_of(name) if synth_master.sequential else synth_units.get(name, (NO_UNIT,))[0]
            table.units[unit][0] += 1
            table.units[unit][1] += before
        if master_name == synth_master_name:
            if synth_master.sequential and not synth_master.clock_gate:
                scan["kept_plain"] += 1
            continue
        if synth_master.sequential and not synth_master.clock_gate:
            twin = scan_twin(synth_master_name, masters)
            layout_function = MASTER_PARTS.match(master_name)
            twin_function = MASTER_PARTS.match(twin) if twin else None
            if twin == master_name:
                scan["twin"][0] += 1
                scan["twin"][1] += delta
                table.area["scan"] += delta
                table.cells["scan"] += 1
                continue
            if twin and layout_function and layout_function.group(2) == twin_function.group(2):
                # The scan twin at another drive: the swap at the synthesized drive is scan,
                # the change of drive is sizing
                scan_part = masters[twin].area - before
                scan["redrive"][0] += 1
                scan["redrive"][1] += scan_part
                scan["redrive"][2] += master.area - masters[twin].area
                table.area["scan"] += scan_part
                table.cells["scan"] += 1
                delta = master.area - masters[twin].area
            else:
                scan["other"].append((name, synth_master_name, master_name))
        elif function_of(master_name) != function_of(synth_master_name):
            function_changes[(synth_master_name, master_name)] += 1
        table.area["sizing"] += delta
        table.cells["sizing"] += 1
        sizing_parts[part][0] += 1
        sizing_parts[part][1] += delta
        if delta > 0:
            sizing["up"] += 1
            sizing["up_area"] += delta
        elif delta < 0:
            sizing["down"] += 1
            sizing["down_area"] += delta
    # Synthesized cells missing from the layout: the cells that the rebuilt cones replaced
    missing = [cell for cell, master in synth.master.items()
               if cell not in layout.components and not masters[master].block]
    missing_area = sum(masters[synth.master[cell]].area for cell in missing)
    buffers = [cell for cell in missing if function_of(synth.master[cell]) in ("buf", "inv")]
    memo = table.memo
    memo["missing"] = (len(missing), missing_area)
    memo["missing_buffers"] = (len(buffers), sum(masters[synth.master[c]].area for c in buffers))
    missing_units = collections.defaultdict(lambda: [0, 0.0])
    for cell in missing:
        unit = synth_units.get(cell, (NO_UNIT,))[0]
        missing_units[unit][0] += 1
        missing_units[unit][1] += masters[synth.master[cell]].area
    memo["missing_units"] = missing_units
    if place_layout is not None:
        gone = [cell for cell in missing if cell not in place_layout.components]
        memo["missing_at_place"] = (len(gone), sum(masters[synth.master[c]].area for c in gone),
                                    sum(1 for c in gone if function_of(synth.master[c]) in ("buf", "inv")),
                                    place_layout.path)
    missing_sequential = [cell for cell in missing if masters[synth.master[cell]].sequential]
    if missing_sequential:
        table.notes["missing"].append(f"{len(missing_sequential)} synthesized registers or clock gates are missing "
                                      f"from the layout, such as {missing_sequential[0]}")
    synth_cells = [cell for cell, master in synth.master.items() if not masters[master].block]
    memo["synth"] = (len(synth_cells), sum(masters[synth.master[c]].area for c in synth_cells))
    synth_macros = [cell for cell, master in synth.master.items() if masters[master].block]
    memo["synth_macros"] = (len(synth_macros), sum(masters[synth.master[c]].area for c in synth_macros))
    memo["total"] = (total_cells, total_area)
    memo["excluded"] = (excluded, excluded_area)
    memo["sizing"] = sizing
    memo["sizing_parts"] = sizing_parts
    memo["scan"] = scan
    memo["function_changes"] = function_changes
    return table


# ---------------------------------------------------------------------------------- the output

def fmt_area(value, signed=False):
    return f"{value:+,.1f}" if signed else f"{value:,.1f}"


def print_table(table, layout, synth_path, synth_search, out):
    total_cells, total_area = table.memo["total"]
    width = 62

    def line(label, cells, area, signed=False, delta=False, indent=0):
        share = f"{100.0 * area / total_area:6.2f}%" if total_area else ""
        count = f"({cells:,})" if delta else f"{cells:,}"
        print(f"{' ' * indent}{label:{width - indent}} {count:>10} {fmt_area(area, signed):>13} {share:>8}", file=out)

    print(f"Standard-cell area of {layout.path} by cause", file=out)
    print("(fill, decap, taps and macros left out; counts in parentheses are cells whose area "
          "the row changes, not added)", file=out)
    print(file=out)
    print(f"{'row':{width}} {'cells':>10} {'area um2':>13} {'share':>8}", file=out)
    print("-" * (width + 34), file=out)
    section = None
    for key, number, label in ROWS:
        if key == "unclassified" and not table.cells[key]:
            line(f"   {label}", 0, 0.0)
            continue
        tag = f"{number}  " if number != section else "   "
        section = number
        delta = key in DELTA_ROWS
        line(f"{tag}{label}", table.cells[key], table.area[key], signed=delta, delta=delta)
        if key == "synth":
            for unit, (cells, area) in sorted(table.units.items(), key=lambda item: -item[1][1]):
                if unit != NO_UNIT:
                    line(unit, cells, area, indent=6)
            cells, area = table.units.get(NO_UNIT, (0, 0.0))
            line(NO_UNIT, cells, area, indent=6)
        if key == "scan":
            scan = table.memo["scan"]
            line("on the scan twin at the same drive", scan["twin"][0], scan["twin"][1], True, True, 6)
            if scan["redrive"][0]:
                line("on the scan twin at another drive: the swap", scan["redrive"][0], scan["redrive"][1],
                     True, True, 6)
                print(f"{'':6}(their change of drive, {fmt_area(scan['redrive'][2], True)} um2, is in row 3)",
                      file=out)
            if scan["kept_plain"]:
                print(f"{'':6}{scan['kept_plain']:,} registers keep their plain flip-flop", file=out)
            if scan["other"]:
                print(f"{'':6}{len(scan['other']):,} registers changed to a master that is not their scan twin "
                      f"(in row 3), such as {scan['other'][0][0]}: {scan['other'][0][1]} -> {scan['other'][0][2]}",
                      file=out)
        if key == "sizing":
            sizing = table.memo["sizing"]
            for part, (cells, area) in sorted(table.memo["sizing_parts"].items()):
                line(part, cells, area, True, True, 6)
            line("up-sized", sizing["up"], sizing["up_area"], True, True, 6)
            line("down-sized", sizing["down"], sizing["down_area"], True, True, 6)
            changes = table.memo["function_changes"]
            if changes:
                swaps = sum(changes.values())
                print(f"{'':6}{swaps:,} of them changed to an equivalent-looking master of another function "
                      f"name, such as {' '.join('%s->%s' % k for k, _ in changes.most_common(2))}", file=out)
        if key == "remap":
            cells, area = table.memo["missing"]
            print(f"{'':6}memo, not summed: area before, the synthesized cells missing from the layout:", file=out)
            line("before (at synthesized masters)", cells, area, indent=8)
            buffers = table.memo["missing_buffers"]
            line("of them buffers and inverters", buffers[0], buffers[1], indent=10)
            units = sorted(table.memo["missing_units"].items(), key=lambda item: -item[1][1])
            for unit, (unit_cells, unit_area) in units[:3]:
                line(f"of them in unit {unit}", unit_cells, unit_area, indent=10)
            at_place = table.memo.get("missing_at_place")
            if at_place:
                line("of them gone already at placement", at_place[0], at_place[1], indent=10)
                print(f"{'':12}({at_place[2]:,} of these are buffers or inverters; by {at_place[3]})", file=out)
            line("net cost, after minus before", table.cells["remap"] - cells, table.area["remap"] - area,
                 signed=True, indent=8)
            if at_place and at_place[0]:
                line("net cost without the cells gone at placement", table.cells["remap"] - cells + at_place[0],
                     table.area["remap"] - area + at_place[1], signed=True, indent=8)
        kinds = table.kinds.get(key, {})
        if len(kinds) > 1 and key.startswith(("clock_tree", "slew", "port", "antenna_buffer")):
            for kind, (cells, area) in sorted(kinds.items(), key=lambda item: -item[1][1]):
                line(kind, cells, area, indent=6)
        if key == "unclassified":
            for (pattern, master), count in table.unclassified.most_common():
                print(f"{'':6}{pattern} ({master}): {count:,}", file=out)
    print("-" * (width + 34), file=out)
    rows_cells = sum(table.cells[key] for key, _, _ in ROWS if key not in DELTA_ROWS)
    rows_area = sum(table.area[key] for key, _, _ in ROWS)
    line("Total (rows)", rows_cells, rows_area)
    line("Layout standard-cell total", total_cells, total_area)
    print(file=out)
    combinational, found, kept_logic, kept_none = synth_search
    print(f"Row 1 units: registers by their path. Combinational cells by one multi-source breadth-first search "
          f"back through the synthesized netlist from every register and clock gate input but the clock, "
          f"every macro input and every output port: {found:,} of its {combinational:,} combinational cells "
          f"got the unit of the nearest one that their output reaches, {combinational - found:,} reach none; "
          f"of those kept in the layout (row 1), {kept_logic:,} got a unit this way and {kept_none:,} reach none.",
          file=out)
    synth_cells, synth_area = table.memo["synth"]
    macro_cells, macro_area = table.memo["synth_macros"]
    print(file=out)
    print(f"Synthesized netlist: {synth_cells:,} standard cells, {fmt_area(synth_area)} um2 "
          f"({synth_cells + macro_cells:,} cells and {fmt_area(synth_area + macro_area)} um2 with its "
          f"{macro_cells} macros of {fmt_area(macro_area)} um2)", file=out)
    kept = table.area["synth"] + table.area["clock_gate"] + table.area["tie_synth"]
    kept_cells = table.cells["synth"] + table.cells["clock_gate"] + table.cells["tie_synth"]
    missing_cells, missing_area = table.memo["missing"]
    print(f"Reconciled: synthesized {fmt_area(synth_area)} um2 ({synth_cells:,} cells) = kept synthesized "
          f"{fmt_area(kept)} ({kept_cells:,}: row 1 {fmt_area(table.area['synth'])} + clock gates "
          f"{fmt_area(table.area['clock_gate'])} + synthesized ties {fmt_area(table.area['tie_synth'])}) "
          f"+ rebuilt-before {fmt_area(missing_area)} ({missing_cells:,})", file=out)
    print(f"Growth synthesis -> layout: {fmt_area(synth_area)} -> {fmt_area(total_area)} um2 "
          f"({fmt_area(total_area - synth_area, True)}, {100.0 * (total_area / synth_area - 1):+.1f}%), "
          f"{synth_cells:,} -> {total_cells:,} cells", file=out)
    excluded, excluded_area = table.memo["excluded"]
    print("Left out of the layout's count: " + ", ".join(
        f"{kind} {excluded[kind]:,} ({fmt_area(excluded_area[kind])} um2)" for kind in sorted(excluded)), file=out)
    for notes in table.notes.values():
        for note in notes:
            print(f"Note: {note}", file=out)
    return rows_cells, rows_area


def write_csv(path, table):
    total_cells, total_area = table.memo["total"]
    try:
        handle = open(path, "w", newline="")
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    with handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "row", "cells", "area_um2", "summed"])
        for key, number, label in ROWS:
            writer.writerow([number, label, table.cells[key], f"{table.area[key]:.3f}",
                             "area" if key in DELTA_ROWS else "yes"])
            if key == "synth":
                for unit, (cells, area) in sorted(table.units.items(), key=lambda item: -item[1][1]):
                    writer.writerow(["1", f"unit {unit}", cells, f"{area:.3f}", "no (in row 1)"])
        cells, area = table.memo["missing"]
        writer.writerow(["6", "memo: rebuilt cones, area before (synthesized cells missing)", cells,
                         f"{area:.3f}", "no"])
        at_place = table.memo.get("missing_at_place")
        if at_place:
            writer.writerow(["6", "memo: of them gone already at placement", at_place[0], f"{at_place[1]:.3f}", "no"])
        writer.writerow(["", "total", total_cells, f"{total_area:.3f}", ""])
        synth_cells, synth_area = table.memo["synth"]
        writer.writerow(["", "synthesized netlist standard cells", synth_cells, f"{synth_area:.3f}", "no"])


# -------------------------------------------------------------------------------- the analyses

def layout_units(netlist, masters):
    """Each combinational layout cell's nearest endpoint and its unit, on the layout's nets."""

    def unit_of_sequential(cell, master):
        if cell.startswith("spare_"):
            return "spare"
        return unit_of(cell)

    progress("searching the layout netlist for each cell's nearest register")
    sources = endpoint_sources(netlist, masters, unit_of_sequential)
    return nearest_endpoint(netlist, masters, sources), sources


def cell_kind_unit(cell, netlist, masters, found):
    if cell == "PIN":
        return "port"
    master = masters[netlist.master[cell]]
    if master.block:
        return "sram"
    if master.sequential:
        return "spare" if cell.startswith("spare_") else unit_of(cell)
    return found.get(cell, ("(none)",))[0]


def shorten(text, width):
    return text if len(text) <= width else "..." + text[-(width - 3):]


def bin_of(bins, value):
    """The label of the half-open bin [low, high) that holds value."""
    for low, high, label in bins:
        if low <= value < high:
            return label
    return bins[-1][2]


def report_nets(layout, netlist, masters, found, out):
    progress("following the repair buffer trees")
    scale = float(layout.units)
    is_tree_buffer = {cell for cell in netlist.master if TREE_BUFFER_NAME.match(cell)}
    roots = {}
    for cell in sorted(is_tree_buffer):
        seen = set()
        current = cell
        while True:
            inputs = [(pin, net) for pin, net in netlist.pins[current]
                      if masters[netlist.master[current]].pins.get(pin) == "INPUT"]
            if len(inputs) != 1:
                fail(f"{layout.path}: repair buffer {current} has {len(inputs)} inputs")
            net = inputs[0][1]
            driver = netlist.driver.get(net)
            if driver is None:
                roots.setdefault(net, (None, None))
                break
            if driver[0] in is_tree_buffer and driver[0] not in seen:
                seen.add(driver[0])
                current = driver[0]
                continue
            roots.setdefault(net, driver)
            break
    trees = []
    for root_net, driver in roots.items():
        buffers = []
        sinks = []
        stack = [root_net]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, pin in netlist.loads.get(net, ()):
                if cell in is_tree_buffer:
                    buffers.append(cell)
                    stack.extend(netlist.output_nets(cell))
                else:
                    sinks.append((cell, pin))
        trees.append((root_net, driver, buffers, sinks))

    def location(cell, pin):
        if cell == "PIN":
            return layout.pins.get(pin, (None, None, None))[2]
        return layout.origin.get(cell)

    by_span = collections.defaultdict(lambda: [0, 0, 0.0])
    by_sinks = collections.defaultdict(lambda: [0, 0, 0.0])
    pairs = collections.defaultdict(lambda: [0, 0, 0.0])
    totals = [0, 0, 0.0]
    largest = []
    no_location = 0
    for root_net, driver, buffers, sinks in trees:
        area = sum(masters[netlist.master[b]].area for b in buffers)
        totals[0] += 1
        totals[1] += len(buffers)
        totals[2] += area
        points = [location(*driver)] if driver and driver[0] else []
        points += [location(cell, pin) for cell, pin in sinks]
        points = [p for p in points if p is not None]
        if len(points) < len(sinks) + (1 if driver and driver[0] else 0):
            no_location += 1
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / scale
        else:
            span = 0.0
        for table, label in ((by_span, bin_of(SPAN_BINS, span)), (by_sinks, bin_of(SINK_BINS, len(sinks)))):
            table[label][0] += 1
            table[label][1] += len(buffers)
            table[label][2] += area
        root_unit = cell_kind_unit(driver[0], netlist, masters, found) if driver and driver[0] else "(undriven)"
        root_name = (driver[1] if driver[0] == "PIN" else f"{driver[0]}/{driver[1]}") if driver and driver[0] \
            else "(undriven)"
        largest.append((area, root_net, root_name, len(buffers), len(sinks), span))
        sink_units = collections.Counter(cell_kind_unit(cell, netlist, masters, found) for cell, _ in sinks)
        for sink_unit, count in sink_units.items():
            pair = pairs[(root_unit, sink_unit)]
            pair[0] += 1
            pair[1] += count
            pair[2] += area * count / len(sinks)
    print(file=out)
    print("Repair buffer trees (--nets): rebuffer, load_slew, max_cap, fanout, wire and max_length buffers, "
          "from each tree's root to its real sinks", file=out)
    print(f"  {totals[0]:,} trees, {totals[1]:,} buffers, {fmt_area(totals[2])} um2 "
          f"(spans are half-perimeters of the box round root and sinks, by component origins)", file=out)
    if no_location:
        print(f"  {no_location:,} trees have a root or sink without a location, left out of their span", file=out)
    for title, table, bins in (("span um", by_span, SPAN_BINS), ("sinks", by_sinks, SINK_BINS)):
        print(f"  {'by ' + title:24} {'trees':>8} {'buffers':>8} {'area um2':>12}", file=out)
        for _, _, label in bins:
            trees_count, buffers_count, area = table.get(label, (0, 0, 0.0))
            print(f"    {label:22} {trees_count:8,} {buffers_count:8,} {fmt_area(area):>12}", file=out)
    print("  largest trees by buffer area", file=out)
    print(f"    {'root net':40} {'root':28} {'buffers':>8} {'sinks':>7} {'span um':>8} {'area um2':>10}", file=out)
    for area, root_net, root, count, sink_count, span in sorted(largest, reverse=True)[:8]:
        print(f"    {shorten(root_net, 40):40} {shorten(root, 28):28} {count:8,} {sink_count:7,} {span:8,.0f} "
              f"{fmt_area(area):>10}", file=out)
    print("  by units of root and sinks, top 15 by buffer area (area shared by sinks)", file=out)
    print(f"    {'root unit':36} {'sink unit':36} {'trees':>7} {'sinks':>7} {'area um2':>11}", file=out)
    for (root_unit, sink_unit), (count, sink_count, area) in sorted(pairs.items(), key=lambda i: -i[1][2])[:15]:
        print(f"    {root_unit:36} {sink_unit:36} {count:7,} {sink_count:7,} {fmt_area(area):>11}", file=out)
    return totals


def read_slacks(path):
    slacks = {}
    with open_input(path, "slack file") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            try:
                if len(words) != 2:
                    raise ValueError
                slacks[unescape(words[0])] = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: expected 'endpoint_pin slack_ns': {line.strip()[:200]}")
    progress(f"read {len(slacks):,} endpoint slacks from {path}")
    return slacks


def report_cones(layout, netlist, masters, found, sources, slacks, out):
    progress("measuring the rebuilt cones")
    remap = [cell for cell in netlist.master if cell.startswith("remap") and re.match(r"^remap\d+$", cell)]
    is_remap = set(remap)
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for cell in remap:
        area = masters[netlist.master[cell]].area
        unit = found.get(cell, (NO_UNIT,))[0]
        by_unit[unit][0] += 1
        by_unit[unit][1] += area
    # Depth: remap cells on the longest path into each endpoint, and the longest run of
    # consecutive remap cells in each group of connected remap cells, over the combinational DAG
    combinational = [cell for cell, master in netlist.master.items()
                     if not (masters[master].block or masters[master].sequential)]
    is_comb = set(combinational)
    predecessors = {}
    fanout_count = collections.Counter()
    for cell in combinational:
        master = masters[netlist.master[cell]]
        drivers = set()
        for pin, net in netlist.pins[cell]:
            if master.pins.get(pin) == "INPUT":
                driver = netlist.driver.get(net)
                if driver and driver[0] in is_comb:
                    drivers.add(driver[0])
        predecessors[cell] = drivers
        for driver in drivers:
            fanout_count[driver] += 1
    successors = collections.defaultdict(list)
    for cell, drivers in predecessors.items():
        for driver in drivers:
            successors[driver].append(cell)
    waiting = {cell: len(drivers) for cell, drivers in predecessors.items()}
    ready = [cell for cell, count in waiting.items() if count == 0]
    depth = {}
    run = {}
    order = 0
    while ready:
        cell = ready.pop()
        order += 1
        drivers = predecessors[cell]
        depth[cell] = max((depth[d] for d in drivers), default=0) + (1 if cell in is_remap else 0)
        run[cell] = (max((run[d] for d in drivers if d in is_remap), default=0) + 1) if cell in is_remap else 0
        for successor in successors[cell]:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                ready.append(successor)
    in_loops = len(combinational) - order
    endpoint_depth = collections.Counter()
    for endpoint, net, unit in sources:
        driver = netlist.driver.get(net)
        if driver and driver[0] in depth and depth[driver[0]]:
            endpoint_depth[depth[driver[0]]] += 1
    # Groups of remap cells connected through remap-to-remap nets
    parent = {cell: cell for cell in remap}

    def find(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for cell in remap:
        for driver in predecessors.get(cell, ()):
            if driver in is_remap:
                parent[find(cell)] = find(driver)
    groups = collections.defaultdict(list)
    for cell in remap:
        groups[find(cell)].append(cell)
    group_depth = collections.defaultdict(lambda: [0, 0, 0.0])
    for members in groups.values():
        longest = max(run.get(cell, 1) for cell in members)
        label = bin_of(DEPTH_BINS, longest)
        group_depth[label][0] += 1
        group_depth[label][1] += len(members)
        group_depth[label][2] += sum(masters[netlist.master[c]].area for c in members)
    total_area = sum(area for _, area in by_unit.values())
    print(file=out)
    print(f"Rebuilt cones (--cones): {len(remap):,} remap cells, {fmt_area(total_area)} um2, by the unit of the "
          f"nearest register, macro or output port that they reach in the layout netlist", file=out)
    print(f"  {'unit':48} {'cells':>8} {'area um2':>12} {'share':>7}", file=out)
    for unit, (cells, area) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        share = 100.0 * area / total_area if total_area else 0.0
        print(f"    {unit:46} {cells:8,} {fmt_area(area):>12} {share:6.1f}%", file=out)
    print("  Depth: endpoints by the most remap cells on one path from a register (or macro or port) into them",
          file=out)
    counted = sum(endpoint_depth.values())
    binned = collections.Counter()
    for value, count in endpoint_depth.items():
        binned[bin_of(DEPTH_BINS, value)] += count
    print("    " + ", ".join(f"{label}: {binned[label]:,}" for _, _, label in DEPTH_BINS), file=out)
    if counted:
        mean = sum(k * v for k, v in endpoint_depth.items()) / counted
        ordered = sorted(k for k, v in endpoint_depth.items() for _ in range(v))
        print(f"    {counted:,} endpoints reached by remap cells; mean {mean:.1f}, median {ordered[counted // 2]}, "
              f"most {ordered[-1]}", file=out)
    print(f"  Runs: {len(groups):,} groups of remap cells connected through nets between remap cells, by their "
          f"longest run of consecutive remap cells", file=out)
    print(f"    {'run':8} {'groups':>8} {'cells':>8} {'area um2':>12}", file=out)
    for _, _, label in DEPTH_BINS:
        count, cells, area = group_depth.get(label, (0, 0, 0.0))
        print(f"    {label:8} {count:8,} {cells:8,} {fmt_area(area):>12}", file=out)
    if in_loops:
        print(f"  {in_loops:,} combinational cells lie on loops and were left out of the depths", file=out)
    result = {"cells": len(remap), "area": total_area, "groups": len(groups), "endpoints": counted}
    if slacks is not None:
        by_slack = collections.defaultdict(lambda: [0, 0.0])
        for cell in remap:
            endpoint = found.get(cell, (None, None))[1]
            slack = slacks.get(endpoint) if endpoint else None
            label = "unknown" if slack is None else bin_of(SLACK_BINS, slack)
            by_slack[label][0] += 1
            by_slack[label][1] += masters[netlist.master[cell]].area
        print("  By the setup slack before repair of each remap cell's nearest endpoint (--slacks)", file=out)
        for label in [b[2] for b in SLACK_BINS] + ["unknown"]:
            cells, area = by_slack.get(label, (0, 0.0))
            print(f"    {label:12} {cells:8,} cells {fmt_area(area):>12} um2", file=out)
        result["slack_known"] = sum(c for label, (c, _) in by_slack.items() if label != "unknown")
    return result


# ---------------------------------------------------------------------------------------- main

def default_paths(def_path):
    stage_dir = os.path.dirname(os.path.abspath(def_path))
    build_dir = os.path.dirname(stage_dir)
    design = os.path.splitext(os.path.basename(def_path))[0]
    netlist = os.path.join(build_dir, "synth", f"{design}.v")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "sky130hd"))
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
    lefs += sorted(glob.glob(os.path.join(build_dir, "views", "*.lef")))
    place = os.path.join(build_dir, "place", f"{design}.def")
    return netlist, lefs, place


def run(args, out=sys.stdout):
    netlist_path, default_lefs, place_path = default_paths(args.layout)
    netlist_path = args.netlist or netlist_path
    lefs = args.lef or default_lefs
    for path, what in [(args.layout, "layout (DEF)"), (netlist_path, "synthesized netlist (--netlist)")] + \
            [(path, "LEF (--lef)") for path in lefs]:
        if not os.path.isfile(path):
            fail(f"missing file: the {what} {path}")
    if args.place_def == "none":
        place_path = None
    elif args.place_def:
        place_path = args.place_def
        if not os.path.isfile(place_path):
            fail(f"missing file: the placement layout (--place-def) {place_path}")
    elif not os.path.isfile(place_path) or os.path.samefile(place_path, args.layout):
        place_path = None
    slacks = read_slacks(args.slacks) if args.slacks else None
    masters = read_lef(lefs)
    synth = read_verilog(netlist_path, masters)
    progress(f"  {len(synth.master):,} synthesized cells")
    progress("searching the synthesized netlist for each cell's nearest register")
    synth_units = nearest_endpoint(synth, masters,
                                   endpoint_sources(synth, masters, lambda cell, master: unit_of(cell)))
    layout = read_def(args.layout, args.nets or args.cones, masters)
    place_layout = read_def(place_path, False, masters) if place_path else None
    table = build_table(layout, synth, masters, synth_units, place_layout)
    combinational = [cell for cell, master in synth.master.items()
                     if not (masters[master].block or masters[master].sequential)]
    found = sum(1 for cell in combinational if cell in synth_units)
    kept_logic = sum(1 for cell in combinational if cell in layout.components and cell in synth_units
                     and not TIE_MASTER.match(synth.master[cell]))
    kept_none = table.units.get(NO_UNIT, [0])[0]
    rows_cells, rows_area = print_table(table, layout, netlist_path,
                                        (len(combinational), found, kept_logic, kept_none), out)
    total_cells, total_area = table.memo["total"]
    problems = []
    if abs(rows_area - total_area) > 1.0 or rows_cells != total_cells:
        problems.append(f"the rows add up to {fmt_area(rows_area)} um2 in {rows_cells:,} cells, the layout's "
                        f"standard cells to {fmt_area(total_area)} um2 in {total_cells:,} "
                        f"(off by {fmt_area(rows_area - total_area, True)} um2, {rows_cells - total_cells:+,} cells)")
    synth_cells, synth_area = table.memo["synth"]
    kept = table.area["synth"] + table.area["clock_gate"] + table.area["tie_synth"]
    if abs(kept + table.memo["missing"][1] - synth_area) > 1.0:
        problems.append(f"kept synthesized plus rebuilt-before, {fmt_area(kept + table.memo['missing'][1])} um2, "
                        f"is not the synthesized total {fmt_area(synth_area)}")
    if args.expect_total is not None and abs(total_area - args.expect_total) > 1.0:
        problems.append(f"the layout's standard-cell total is {fmt_area(total_area)} um2, not the expected "
                        f"{fmt_area(args.expect_total)}")
    if args.expect_cells is not None and total_cells != args.expect_cells:
        problems.append(f"the layout has {total_cells:,} standard cells, not the expected {args.expect_cells:,}")
    if table.cells["unclassified"]:
        progress(f"warning: {table.cells['unclassified']:,} cells unclassified: " + ", ".join(
            f"{p} ({m}) {n}" for (p, m), n in table.unclassified.most_common(5)))
    if problems:
        fail("sum check failed: " + "; ".join(problems))
    if args.csv:
        write_csv(args.csv, table)
        progress(f"wrote {args.csv}")
    if args.nets or args.cones:
        netlist = layout_netlist(layout, masters)
        found, sources = layout_units(netlist, masters)
        if args.nets:
            report_nets(layout, netlist, masters, found, out)
        if args.cones:
            report_cones(layout, netlist, masters, found, sources, slacks, out)
    progress("done")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Count the standard-cell area of a layout by cause, against the synthesized netlist.")
    parser.add_argument("layout", help="layout (DEF) of a stage, such as build/bonnethead_par/final/bonnethead_par.def")
    parser.add_argument("--netlist", help="synthesized flat netlist (default: ../synth/DESIGN.v beside the stage)")
    parser.add_argument("--lef", action="append",
                        help="LEF with cell sizes and pin directions, repeatable (default: the platform's merged "
                             "standard-cell LEF and the build's views/*.lef)")
    parser.add_argument("--place-def", help="placement layout whose components tell which missing synthesized "
                                            "cells were gone before repair (default: ../place/DESIGN.def if it "
                                            "exists; 'none' to skip)")
    parser.add_argument("--nets", action="store_true", help="report the repair buffer trees")
    parser.add_argument("--cones", action="store_true", help="report the rebuilt cones")
    parser.add_argument("--slacks", help="file of 'endpoint_pin slack_ns' lines, setup slack before repair "
                                         "(with --cones; implies it)")
    parser.add_argument("--csv", help="write the rows to this CSV file")
    parser.add_argument("--expect-total", type=float, help="fail unless the layout's standard-cell area is this "
                                                           "within 1 um2 (990172 for release 1.2's final layout)")
    parser.add_argument("--expect-cells", type=int, help="fail unless the layout has this many standard cells")
    args = parser.parse_args(argv)
    if args.slacks and not args.cones:
        progress("--slacks implies --cones")
        args.cones = True
    try:
        return run(args)
    except Failure as error:
        print(f"area_table: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
