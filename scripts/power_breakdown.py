#!/usr/bin/env python3
"""Power by kind and unit"""

import argparse
import collections
import csv
import math
import os
import re
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LIBERTY = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
]

# The kit's Liberty has no entry for its fill and tap cells
UNLISTED_PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+$")

KINDS = [
    ("macro", "macros (Liberty part)"),
    ("flop", "flip-flops"),
    ("gate", "clock gates"),
    ("clock", "clock tree"),
    ("rebuffer", "repair: rebuffer"),
    ("slew", "repair: slew, cap, fanout"),
    ("hold", "repair: hold"),
    ("port", "repair: port buffers"),
    ("antenna", "repair: antenna"),
    ("remap", "rebuilt logic (remap)"),
    ("logic", "other synthesized logic"),
    ("physical", "physical only"),
]
REPAIR_KINDS = ("rebuffer", "slew", "hold", "port", "antenna")
REPAIR_NAMES = [
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(load_slew|max_cap|fanout)\d+$"), "slew"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^(antbuf|antload)\d+$"), "antenna"),
    (re.compile(r"^remap\d+$"), "remap"),
]
SYNTHESIZED_NAME = re.compile(r"^_\d+_(_\d+)?$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|clk_trunk)_")

LIBERTY_GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+)|(\d+)"
                           r"|//[^\n]*|/\*.*?\*/|(\S)", re.S)
ESCAPED, NAME, CONSTANT, NUMBER = 1, 2, 3, 4

started = time.monotonic()


def progress(message):
    print(f"[{time.monotonic() - started:5.1f}s] {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.register = False
        self.memory = False
        self.clock_gate = False

    def role(self):
        if self.memory:
            return "macro"
        if self.clock_gate:
            return "gate"
        if self.register:
            return "flop"
        if "output" not in self.pins.values():
            return "physical"
        return "logic"

    def is_buffer(self):
        directions = sorted(self.pins.values())
        return self.role() == "logic" and directions == ["input", "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        progress(f"reading Liberty {path}")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read Liberty: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

        # Track only cell, pin and bus groups and the few attributes that set a cell's role
        stack = []
        cell = None
        pin = None
        for line in text.split("\n"):
            opens = "{" in line
            if not opens and "}" not in line and ":" not in line:
                continue
            if opens:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell" and len(stack) == 1:
                        cell = LibertyCell(name)
                        cells[name] = cell
                    elif cell and kind in ("pin", "bus", "bundle") and stack[-1] == "cell":
                        pin = name
                        cell.pins[pin] = None
                    elif cell and kind in ("ff", "ff_bank", "latch", "latch_bank") and stack[-1] == "cell":
                        cell.register = True
                    elif cell and kind == "memory" and stack[-1] == "cell":
                        cell.memory = True
                    stack.append(kind)
                stack.extend([""] * (line.count("{") - (1 if group else 0)))
            for attribute in LIBERTY_ATTRIBUTE.finditer(line):
                name, value = attribute.group(1), attribute.group(2).strip()
                if not cell:
                    continue
                if len(stack) == 2 and stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and stack[-1] in ("pin", "bus", "bundle"):
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name == "clock" and value == "true":
                        cell.clock_pins.add(pin)
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            fail(f"{path}: unbalanced braces at end of file")

    # Ignore power pins and pins that declare no direction
    for cell in cells.values():
        cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction}
    return cells


def read_netlist(path):
    progress(f"reading netlist {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    tokens = [(match.lastindex, match.group(match.lastindex))
              for match in VERILOG_TOKEN.finditer(text) if match.lastindex]
    del text
    progress(f"parsing {len(tokens)} netlist tokens")
    end = len(tokens)
    position = 0

    def token(index):
        return tokens[index] if index < end else (0, "<end of file>")

    def text_at(index):
        return token(index)[1]

    def near(index):
        return " ".join(text_at(other) for other in range(max(0, index - 4), min(end + 1, index + 6)))

    def expect(index, text):
        if text_at(index) != text:
            fail(f"netlist: expected '{text}' near: {near(index)}")
        return index + 1

    def number(index):
        if token(index)[0] != NUMBER:
            fail(f"netlist: expected a number near: {near(index)}")
        return int(tokens[index][1])

    def net_reference(index):
        kind, name = token(index)
        if kind == CONSTANT:
            return [], index + 1
        if kind not in (ESCAPED, NAME):
            fail(f"netlist: expected a net near: {near(index)}")
        if kind == ESCAPED:
            name = "\\" + name
        index += 1
        if text_at(index) == "[":
            first = number(index + 1)
            if text_at(index + 2) == ":":
                last = number(index + 3)
                index = expect(index + 4, "]")
                step = 1 if last >= first else -1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], index
            index = expect(index + 2, "]")
            return [f"{name}[{first}]"], index
        return buses.get(name, [name]), index

    ports = {}
    buses = {}
    instances = []
    modules = 0
    while position < end:
        keyword = tokens[position][1]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail("netlist: more than one module, only a flat netlist is read")
            while position < end and text_at(position) != ";":
                position += 1
            position += 1
        elif keyword == "endmodule":
            position += 1
        elif keyword in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if text_at(position) == "[":
                first = number(position + 1)
                position = expect(position + 2, ":")
                last = number(position)
                position = expect(position + 1, "]")
                step = 1 if last >= first else -1
                bits = range(first, last + step, step)
            while True:
                kind, name = token(position)
                if kind not in (ESCAPED, NAME):
                    fail(f"netlist: expected a name near: {near(position)}")
                if kind == ESCAPED:
                    name = "\\" + name
                names = [name]
                if bits is not None:
                    names = [f"{name}[{bit}]" for bit in bits]
                    buses[name] = names
                if keyword != "wire":
                    for bit_name in names:
                        ports[bit_name] = keyword
                position += 1
                if text_at(position) == ";":
                    position += 1
                    break
                position = expect(position, ",")
        elif keyword == "assign":
            fail("netlist: assign statements are not supported, write the netlist without them")
        else:
            # Read one cell instance with named connections
            kind, cell = token(position)
            if kind != NAME:
                fail(f"netlist: expected a cell type near: {near(position)}")
            kind, name = token(position + 1)
            if kind not in (ESCAPED, NAME):
                fail(f"netlist: expected an instance name near: {near(position + 1)}")
            position = expect(position + 2, "(")
            connections = []
            while text_at(position) != ")":
                position = expect(position, ".")
                pin = text_at(position)
                position = expect(position + 1, "(")
                nets = []
                if text_at(position) == "{":
                    position += 1
                    while True:
                        bit_nets, position = net_reference(position)
                        nets.extend(bit_nets)
                        if text_at(position) == "}":
                            position += 1
                            break
                        position = expect(position, ",")
                elif text_at(position) != ")":
                    nets, position = net_reference(position)
                position = expect(position, ")")
                connections.append((pin, nets))
                if text_at(position) == ",":
                    position += 1
            position = expect(position + 1, ";")
            instances.append((name, cell, connections))
    if modules != 1:
        fail("netlist: no module found")
    progress(f"netlist has {len(instances)} instances and {len(ports)} port bits")
    return ports, instances


def read_report(path):
    progress(f"reading power report {path}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    seen = set()
    column_total = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read power report: {error}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: cannot parse row: {line.strip()[:120]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse power values: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: power value is not finite: {line.strip()[:120]}")
            if fields[0] in seen:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            seen.add(fields[0])
            # Sum the parts, leaving the total_w column to check them
            rows.append((fields[0], fields[1], (internal, switching, leakage, internal + switching + leakage)))
            column_total.append(total)
    if not rows:
        fail(f"{path}: no rows")
    progress(f"power report has {len(rows)} rows")
    return rows, math.fsum(column_total)


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])


class Design:
    def __init__(self, library, ports, instances):
        self.ports = ports
        self.names = [name for name, _, _ in instances]
        self.cells = [library[cell] for _, cell, _ in instances]
        self.roles = [cell.role() for cell in self.cells]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_nets = [[] for _ in instances]
        self.input_nets = [[] for _ in instances]
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = -1
            else:
                self.loads[port].append((-1, port))
        for index, (name, cell, connections) in enumerate(instances):
            pins = library[cell].pins
            for pin, nets in connections:
                direction = pins.get(pin)
                if direction is None:
                    fail(f"netlist: pin {pin} of {name} is not a signal pin of {cell} in the Liberty")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            fail(f"netlist: net {net} has two drivers")
                        self.driver[net] = index
                        self.output_nets[index].append(net)
                    else:
                        self.loads[net].append((index, pin))
                        self.input_nets[index].append(net)

    def is_sequential(self, index):
        return self.roles[index] in ("macro", "flop", "gate")

    def is_clock_pin(self, index, pin):
        return self.is_sequential(index) and pin in self.cells[index].clock_pins

    def fanout(self, index):
        for net in self.output_nets[index]:
            yield from self.loads.get(net, [])


def check_report(library, instances, rows):
    index_of = {}
    for index, (name, cell, _) in enumerate(instances):
        if name in index_of:
            fail(f"netlist: instance {name} is declared twice")
        if cell not in library:
            fail(f"netlist: cell type {cell} of {name} has no Liberty entry")
        index_of[name] = index
    reported = set()
    for name, cell, _ in rows:
        index = index_of.get(name)
        if index is not None:
            if instances[index][1] != cell:
                fail(f"report lists {name} as {cell}, the netlist as {instances[index][1]}")
            reported.add(index)
        elif cell not in library and not UNLISTED_PHYSICAL.match(cell):
            fail(f"report: cell type {cell} of {name} has no Liberty entry")
        elif cell in library and library[cell].role() != "physical":
            fail(f"report: {name} ({cell}) is neither in the netlist nor a physical-only cell")
    missing = [name for name, index in index_of.items() if index not in reported]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the report, first {missing[0]}")
    return index_of


def trace_clock_tree(design, clock_ports):
    # Walk forward from the clock ports through buffers, inverters and clock gates
    pending = []
    for port in clock_ports:
        if design.ports.get(port) != "input":
            fail(f"netlist: clock port {port} is not an input of the design")
        pending.append(port)
    visited = set(pending)
    buffers = []
    sinks = collections.Counter()
    into_data = []
    while pending:
        net = pending.pop()
        for index, pin in design.loads.get(net, []):
            if index < 0:
                into_data.append(f"port {pin}")
                continue
            if design.is_clock_pin(index, pin):
                sinks[design.roles[index]] += 1
                if design.roles[index] != "gate":
                    continue
            elif design.cells[index].is_buffer():
                buffers.append(index)
            else:
                into_data.append(f"{design.names[index]}/{pin}")
                continue
            for output in design.output_nets[index]:
                if output not in visited:
                    visited.add(output)
                    pending.append(output)

    # Keep the buffers that lead to a clock pin, visiting each after the buffers it drives
    tree = set()
    for index in reversed(buffers):
        if any(load >= 0 and (design.is_clock_pin(load, pin) or load in tree) for load, pin in design.fanout(index)):
            tree.add(index)
    return tree, sinks, into_data


def sort_kinds(design, clock_tree):
    kinds = []
    unknown = collections.Counter()
    for index, name in enumerate(design.names):
        role = design.roles[index]
        if role != "logic":
            kinds.append(role)
            continue
        if index in clock_tree:
            kinds.append("clock")
            continue
        kind = "logic"
        for pattern, repair_kind in REPAIR_NAMES:
            if pattern.match(name):
                kind = repair_kind
                break
        if kind == "logic" and not SYNTHESIZED_NAME.match(name) and "." not in name:
            unknown[re.sub(r"\d+", "N", name)] += 1
        kinds.append(kind)
    return kinds, unknown


def attribute_units(design, kinds, depth):
    # Number the registers and macros unit by unit, so that each unit owns a run of bits above bit 0 (ports)
    endpoint_unit = {index: unit_of(design.names[index], depth)
                     for index in range(len(design.names)) if design.is_sequential(index)}
    ranges = []
    bit_of = {}
    unit_of_bit = [None]
    for unit in sorted(set(endpoint_unit.values())):
        members = sorted(index for index, member_unit in endpoint_unit.items() if member_unit == unit)
        ranges.append((unit, len(unit_of_bit), len(members)))
        for index in members:
            bit_of[index] = 1 << len(unit_of_bit)
            unit_of_bit.append(unit)

    # Visit the combinational cells so that each comes after every cell it feeds
    combinational = [index for index in range(len(design.names)) if not design.is_sequential(index)]
    successors_left = [0] * len(design.names)
    for index in combinational:
        successors_left[index] = sum(1 for load, _ in design.fanout(index)
                                     if load >= 0 and not design.is_sequential(load))
    ready = [index for index in combinational if successors_left[index] == 0]
    reach = [0] * len(design.names)
    visited = 0
    while ready:
        index = ready.pop()
        visited += 1
        mask = 0
        for load, _ in design.fanout(index):
            if load < 0:
                mask |= 1
            elif load in bit_of:
                mask |= bit_of[load]
            else:
                mask |= reach[load]
        reach[index] = mask
        for net in design.input_nets[index]:
            source = design.driver.get(net, -1)
            if source >= 0 and not design.is_sequential(source):
                successors_left[source] -= 1
                if successors_left[source] == 0:
                    ready.append(source)
    if visited != len(combinational):
        fail(f"netlist: {len(combinational) - visited} combinational cells lie on loops")

    # Give each cell to the unit that owns most of the registers and macros it reaches
    units = []
    unreached = collections.Counter()
    for index, kind in enumerate(kinds):
        mask = reach[index] >> 1
        if index in endpoint_unit:
            units.append(endpoint_unit[index])
        elif kind == "clock":
            units.append("(clock)")
        elif kind == "physical":
            units.append("(physical)")
        elif not mask:
            units.append("(ports)" if reach[index] else "(unreached)")
            if not reach[index]:
                unreached[kind] += 1
        elif unit_of_bit[(mask & -mask).bit_length()] == unit_of_bit[mask.bit_length()]:
            units.append(unit_of_bit[mask.bit_length()])
        else:
            best, best_count = None, 0
            for unit, start, size in ranges:
                count = ((mask >> (start - 1)) & ((1 << size) - 1)).bit_count()
                if count > best_count:
                    best, best_count = unit, count
            units.append(best)
    return units, unreached


def main():
    parser = argparse.ArgumentParser(
        description="Break the sign-off power report down by kind of cell and by unit of the design.")
    parser.add_argument("--instances", required=True, help="per-instance power report of the sign-off (TSV)")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (repeatable)")
    parser.add_argument("--clock-port", action="append", help="clock input port (repeatable, default clk and pclk)")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels kept in a unit name")
    parser.add_argument("--csv", help="write the unit by kind table to this file")
    args = parser.parse_args()
    if args.depth < 1:
        fail("--depth must be at least 1")

    library = read_liberty(args.liberty or DEFAULT_LIBERTY)
    ports, instances = read_netlist(args.netlist)
    rows, column_total = read_report(args.instances)

    progress("checking the report against the netlist")
    index_of = check_report(library, instances, rows)

    progress("connecting nets")
    design = Design(library, ports, instances)
    del instances

    clock_ports = args.clock_port or ["clk", "pclk"]
    progress(f"tracing the clock network from {', '.join(clock_ports)}")
    clock_tree, sinks, clock_into_data = trace_clock_tree(design, clock_ports)
    progress(f"clock tree has {len(clock_tree)} buffers and inverters, reaching {sinks['flop']} flip-flop, "
             f"{sinks['macro']} macro and {sinks['gate']} clock-gate clock pins")
    kinds, unknown_names = sort_kinds(design, clock_tree)

    progress(f"attributing cells to units at depth {args.depth}")
    units, unreached = attribute_units(design, kinds, args.depth)

    # Add up the report by kind and by unit
    kind_cells = collections.Counter()
    kind_power = collections.defaultdict(lambda: [[], [], [], []])
    unit_cells = collections.Counter()
    split_power = collections.defaultdict(list)
    for name, _, powers in rows:
        index = index_of.get(name)
        kind, unit = ("physical", "(physical)") if index is None else (kinds[index], units[index])
        kind_cells[kind] += 1
        for column, value in zip(kind_power[kind], powers):
            column.append(value)
        unit_cells[unit] += 1
        split_power[unit, kind].append(powers[3])
    kind_milliwatts = {kind: [1e3 * math.fsum(column) for column in columns] for kind, columns in kind_power.items()}
    split = {key: 1e3 * math.fsum(values) for key, values in split_power.items()}
    unit_milliwatts = {unit: math.fsum(value for (split_unit, _), value in split.items() if split_unit == unit)
                       for unit in unit_cells}
    kind_total = math.fsum(values[3] for values in kind_milliwatts.values())
    unit_total = math.fsum(unit_milliwatts.values())
    by_power = sorted(unit_cells, key=lambda unit: (-unit_milliwatts[unit], unit))

    # Check both tables against the report's own column
    for label, value in (("kind", kind_total), ("unit", unit_total)):
        if abs(value - 1e3 * column_total) > 0.01:
            fail(f"the {label} table adds up to {value:.6f} mW, the report's total_w column to "
                 f"{1e3 * column_total:.6f} mW")

    # Print the kind table
    print(f"Power by kind, {args.instances}")
    print()
    print(f"{'kind':28} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'mW':>9} {'share':>6}")
    for kind, label in KINDS:
        internal, switching, leakage, total = kind_milliwatts.get(kind, [0.0] * 4)
        share = 100 * total / kind_total if kind_total else 0.0
        print(f"{label:28} {kind_cells[kind]:8d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}"
              f" {share:5.1f}%")
    sums = [math.fsum(values[column] for values in kind_milliwatts.values()) for column in range(4)]
    print(f"{'total':28} {sum(kind_cells.values()):8d}" + "".join(f" {value:9.3f}" for value in sums))
    print()

    # Print the unit table with the repair kinds in one column
    columns = [("macro", ("macro",)), ("flop", ("flop",)), ("gate", ("gate",)), ("clock", ("clock",)),
               ("repair", REPAIR_KINDS), ("remap", ("remap",)), ("logic", ("logic",)), ("phys", ("physical",))]
    width = max(len(unit) for unit in unit_cells) + 1
    print(f"Power by unit in mW, depth {args.depth}")
    print()
    print(f"{'unit':{width}} {'cells':>8} {'mW':>9}" + "".join(f" {label:>8}" for label, _ in columns))
    for unit in by_power:
        values = [math.fsum(split.get((unit, kind), 0.0) for kind in members) for _, members in columns]
        print(f"{unit:{width}} {unit_cells[unit]:8d} {unit_milliwatts[unit]:9.3f}"
              + "".join(f" {value:8.3f}" for value in values))
    print(f"{'total':{width}} {sum(unit_cells.values()):8d} {unit_total:9.3f}")
    print()

    # Print what the netlist shows beyond the tables
    synthesized = sum(1 for name in design.names if re.fullmatch(r"_\d+_", name))
    named_clock = {index for index, name in enumerate(design.names) if CLOCK_NAME.match(name)}
    print("Notes")
    print(f"  synthesized _N_ cells left: {synthesized}, rebuilt remap cells: {kind_cells['remap']}")
    renamed = sorted(design.names[index] for index in clock_tree - named_clock)
    print(f"  clock tree cells named otherwise: {len(renamed)}" + (f", first {renamed[0]}" if renamed else ""))
    print(f"  clock-named cells off the clock tree: {len(named_clock - clock_tree)}")
    print(f"  clock network loads that are not clock pins: {len(clock_into_data)}"
          + (f", first {clock_into_data[0]}" if clock_into_data else ""))
    print(f"  cells that reach no register, macro or port: {sum(unreached.values())}"
          + "".join(f", {count} {kind}" for kind, count in sorted(unreached.items())))
    if unknown_names:
        print("  names of no known pattern, counted as other logic: "
              + ", ".join(f"{pattern} {count}" for pattern, count in unknown_names.most_common()))
    print(f"  sum of the report's total_w column: {1e3 * column_total:.6f} mW")

    # Write the unit by kind table
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "cells", "total_mw"] + [f"{kind}_mw" for kind, _ in KINDS])
            for unit in by_power:
                writer.writerow([unit, unit_cells[unit], f"{unit_milliwatts[unit]:.6f}"]
                                + [f"{split.get((unit, kind), 0.0):.6f}" for kind, _ in KINDS])
        progress(f"wrote {args.csv}")

    progress("done")


if __name__ == "__main__":
    main()
