#!/usr/bin/env python3
"""Hand-off constraints"""

import argparse
import os
import re
import sys

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
MEAN_ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+?)\s*$")
TEST_HELD = re.compile(r"^\s*set\s+test_held\s+\[.*TEST_PORTS.*\]\s*$")
HELD_BLOCK = re.compile(r"^\s*if\s+\{(!?)\$test_held\}\s+\{\s*$")
LEFTOVERS = ("at_mean_arrival", "signoff", "{*}", "test_held", "TEST_PORTS", "reference_pin")


def log(message):
    print(f"handoff_sdc: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def read_arrivals(paths):
    """{clock: {corner: ns}} from the lines 'clock corner ns' of each file"""
    arrivals, corners = {}, []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            clock, corner, value = words
            arrivals.setdefault(clock, {})[corner] = float(value)
            if corner not in corners:
                corners.append(corner)
    return arrivals, corners


def header(title, source, corner, corners, arrivals):
    width = max(len(name) for name in corners)
    lines = [
        f"{title}, hand-off copy for {corner}",
        f"Written by scripts/handoff_sdc.py from {source} and the final layout's timing",
        "",
        "Port delays count from the clock edge at the block's clock port. The budgets count from the",
        "mean clock arrival at the registers (L), so an input delay is its budget plus L and an output",
        "delay its budget minus L. L is taken on the final layout, with propagated clocks and the final",
        "parasitics, midway between early and late arrival, in ns:",
        "",
        "  clock  " + "  ".join(name.rjust(width) for name in corners),
    ]
    for clock, values in arrivals.items():
        lines.append(f"  {clock:<5}  " + "  ".join(f"{values[name]:.3f}".rjust(width) for name in corners))
    spread = max(max(values.values()) - min(values.values()) for values in arrivals.values())
    lines += [
        "",
        f"This file carries the {corner} column. With propagated clocks every register sees its own",
        "arrival, and the clock latency set below is ignored. With ideal clocks that latency puts the",
        "registers at L, and -network_latency_included keeps it out of the port delays, so both see the",
        f"block's own budgets. L differs by up to {spread:.3f} ns between corners, so time each corner",
        "with its own file. These constraints serve to time the block's own netlist and parasitics. To",
        "time the block inside a larger design, use its timing model of the same corner instead.",
    ]
    return [f"# {line}".rstrip() for line in lines] + [""]


def convert(text, corner, arrivals, held):
    """The constraints after their title line, with every budget as a number and the test-port conditions resolved"""
    clocks = {}
    output = []
    block = None
    depth = 0
    for number, line in enumerate(text.splitlines(), 2):
        # Resolve the blocks on the test ports
        if block is not None:
            if not line.lstrip().startswith("#"):
                depth += line.count("{") - line.count("}")
            if depth == 0:
                block = None
            elif block:
                output.append(line[4:] if line.startswith("    ") else line)
            continue
        match = HELD_BLOCK.match(line)
        if match:
            if held is None:
                fail(f"line {number} depends on TEST_PORTS: give --test-ports")
            block = held != (match.group(1) == "!")
            depth = 1
            continue
        if TEST_HELD.match(line):
            if held is None:
                fail(f"line {number} depends on TEST_PORTS: give --test-ports")
            while len(output) >= 2 and output[-1].startswith("#") and output[-2].startswith("#"):
                output.pop()
            output.append("# Held at 0, as sign-off holds them in this mode" if held else "# Left free")
            continue

        # Drop the sign-off helper, and set each clock's latency to its mean arrival
        if SIGNOFF_SOURCE.match(line):
            output.append("# Ideal clocks take the mean arrival as latency, which propagated clocks ignore")
            continue
        match = MEAN_ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals or corner not in arrivals[clock]:
                fail(f"line {number}: no arrival of {clock} at {corner}")
            clocks[variable] = clock
            output.append(f"set_clock_latency {arrivals[clock][corner]:.3f} [get_clocks {clock}]")
            continue

        # Count each port delay from the clock edge at the port
        match = PORT_DELAY.match(line)
        if match:
            indent, command, variable, side, budget, objects = match.groups()
            if variable not in clocks:
                fail(f"line {number}: ${variable} is no mean arrival")
            clock = clocks[variable]
            latency = round(arrivals[clock][corner], 3)
            sign = 1 if command == "set_input_delay" else -1
            value = float(budget) + sign * latency
            formula = f"{budget} {'+' if sign > 0 else '-'} {latency:.3f}"
            output.append(f"{indent}{command} -clock {clock} -network_latency_included {side} {value:.3f} {objects}"
                          f" ;# {formula}")
            continue
        output.append(line)

    if block is not None:
        fail("a block on the test ports is not closed")
    for line in output:
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        for word in LEFTOVERS:
            if word in code:
                fail(f"the copy still holds '{word}': {line.strip()}")
    if not clocks:
        fail("the constraints take no mean clock arrival")

    # Close the gaps left by dropped blocks
    tidy = []
    for line in output:
        if line.strip() or (tidy and tidy[-1].strip()):
            tidy.append(line)
    return tidy


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the constraints with the port budgets as numbers.")
    parser.add_argument("source", help="the mode's constraints")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True, help="the corner whose arrival the copy carries")
    parser.add_argument("--arrivals", nargs="+", required=True, help="files of 'clock corner ns' lines")
    parser.add_argument("--test-ports", choices=("held", "free"), help="the mode's TEST_PORTS setting")
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        fail(f"{args.source} is missing")
    arrivals, corners = read_arrivals(args.arrivals)
    if args.corner not in corners:
        fail(f"no arrival at {args.corner} in {' '.join(args.arrivals)}")
    for clock, values in arrivals.items():
        missing = [name for name in corners if name not in values]
        if missing:
            fail(f"{clock} has no arrival at {' '.join(missing)}")
    held = None if args.test_ports is None else args.test_ports == "held"

    lines = open(args.source).read().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{args.source} does not begin with a title")
    title = lines[0].lstrip("# ").strip()
    body = convert("\n".join(lines[1:]), args.corner, arrivals, held)
    with open(args.output, "w") as handle:
        handle.write("\n".join(header(title, args.source, args.corner, corners, arrivals) + body) + "\n")
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
