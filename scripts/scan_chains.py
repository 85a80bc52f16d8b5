#!/usr/bin/env python3
"""Scan chain tracer for a flat netlist."""

import argparse
import random
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|dlybuf|clkdlybuf)[a-z0-9]*_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_\d+$")
REPORT_LINE = re.compile(r"^scan: chain (\d+):\s+(\d+) flip-flops")
IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+" + IDENT + r"\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        self.outputs = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
                self._port(statement)
                continue
            match = ASSIGN.match(statement)
            if match:
                target, source = net_name(match.group(1)), net_name(match.group(2))
                self.assigns.setdefault(source, []).append(target)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if net:
                    pins[pin] = net_name(net)
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def _port(self, statement):
        match = re.match(r"^output\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if not match:
            return
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.outputs[f"{name}[{bit}]"] = True
        else:
            self.outputs[name] = True

    def next_stops(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                stops.append(("port", net, parity))
            for target in self.assigns.get(net, []):
                pending.append((target, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", name, parity))
                elif BUFFER.match(cell) and pin == "A" and "X" in self.pins[name]:
                    pending.append((self.pins[name]["X"], parity))
                elif INVERTER.match(cell) and pin == "A" and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], parity ^ 1))
        return stops

    def trace(self, chain):
        """Flip-flops from scan_in[chain] to scan_out[chain], and the chain's inversion."""
        flops = []
        parity = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                where = flops[-1] if flops else net
                raise ValueError(f"chain {chain}: after {where} the scan path reaches {found}")
            kind, name, step = stops[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain}: ends at {name}")
                return flops, parity
            if name in flops:
                raise ValueError(f"chain {chain}: loops back to {name}")
            flops.append(name)
            if "Q" not in self.pins[name]:
                raise ValueError(f"chain {chain}: {name} has no Q connection")
            net = self.pins[name]["Q"]


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def break_chain(netlist_path, output_path, netlist, seed):
    """Write a copy in which two flip-flops of chains 0 and 1 trade their scan inputs."""
    picked = []
    for chain in (0, 1):
        flops, _ = netlist.trace(chain)
        picked.append(random.Random(seed + chain).choice(flops[len(flops) // 4:3 * len(flops) // 4]))
    with open(netlist_path) as handle:
        text = handle.read()

    # Find each instance's statement and the written net on its SCD pin
    places = []
    for name in picked:
        written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
        start = text.index(" " + written) + 1
        end = text.index(";", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not match:
            raise ValueError(f"{name} has no SCD connection")
        places.append((start + match.start(1), start + match.end(1), match.group(1)))

    # Swap the two nets, the later place first so that the earlier offsets hold
    (first, second) = sorted(places)
    text = text[:second[0]] + first[2] + text[second[1]:]
    text = text[:first[0]] + second[2] + text[first[1]:]
    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"scan chains: {picked[0]} (chain 0) and {picked[1]} (chain 1) trade scan inputs in {output_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="stage log with the flow's scan chain lines")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
    parser.add_argument("--break-into", help="write a copy with two scan inputs swapped, and stop")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    print(f"scan chains: {len(netlist.cells)} cells, {scan_flops} scan flip-flops", flush=True)

    if args.break_into:
        break_chain(args.netlist, args.break_into, netlist, args.seed)
        return 0

    expected = read_report(args.report) if args.report else {}
    if args.report and len(expected) != args.chains:
        print(f"scan chains: FAIL: {args.report} lists {len(expected)} chains, not {args.chains}")
        return 1

    errors = 0
    traced = 0
    plusargs = []
    for chain in range(args.chains):
        try:
            flops, parity = netlist.trace(chain)
        except ValueError as error:
            print(f"scan chains: FAIL: {error}")
            errors += 1
            flops, parity = None, 0
        length = expected.get(chain, len(flops) if flops else 0)
        if flops is not None:
            traced += len(flops)
            print(f"scan chains: chain {chain}: {len(flops):5d} flip-flops, inverted {parity}, {flops[0]} to {flops[-1]}")
            if args.report and len(flops) != length:
                print(f"scan chains: FAIL: chain {chain} has {len(flops)} flip-flops in the netlist, {length} in the report")
                errors += 1
        plusargs.append(f"+length{chain}={length} +invert{chain}={parity}")

    if errors == 0 and traced != scan_flops:
        print(f"scan chains: FAIL: the chains hold {traced} of {scan_flops} scan flip-flops")
        errors += 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    print(f"scan chains: {'FAIL' if errors else 'PASS'}: {traced} flip-flops traced in {args.chains} chains")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
