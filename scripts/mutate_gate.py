#!/usr/bin/env python3
"""Netlist copy with one gate near an output port changed to its dual."""

import argparse
import re
import sys

from scan_chains import BUFFER, INVERTER, Netlist
from unreset_output import driver_of

DUALS = {
    "and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2",
    "and3": "or3", "or3": "and3", "nand3": "nor3", "nor3": "nand3",
    "a21o": "o21a", "o21a": "a21o", "a21oi": "o21ai", "o21ai": "a21oi",
    "a22o": "o22a", "o22a": "a22o", "a22oi": "o22ai", "o22ai": "a22oi",
    "a211o": "o211a", "o211a": "a211o", "a211oi": "o211ai", "o211ai": "a211oi",
}
CELL = re.compile(r"^(sky130_fd_sc_hd__)([a-z0-9]+)(_\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="apb_prdata[0]")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # Walk back from the port to its flip-flop, then search the flip-flop's input cone
    net = args.port
    pending = []
    while True:
        name, _ = driver_of(netlist, net)
        if name is None:
            sys.exit(f"mutate: nothing drives {net}")
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[name]["A"]
            continue
        if "D" not in netlist.pins[name]:
            sys.exit(f"mutate: {args.port} comes from {name} ({cell}), not a flip-flop")
        pending = [netlist.pins[name]["D"]]
        break

    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        name, _ = driver_of(netlist, net)
        if name is None:
            continue
        match = CELL.match(netlist.cells[name])
        if match and match.group(2) in DUALS:
            break
        if match and "D" not in netlist.pins[name] and "CLK" not in netlist.pins[name]:
            pending.extend(netlist.pins[name][pin] for pin in sorted(netlist.pins[name]) if pin not in ("X", "Y"))
    else:
        sys.exit(f"mutate: no gate with a dual before {args.port}")

    # Rewrite the gate's cell in the copy
    old = netlist.cells[name]
    new = match.group(1) + DUALS[match.group(2)] + match.group(3)
    with open(args.netlist) as handle:
        text = handle.read()
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    statement = f" {old} {written}"
    if text.count(statement) != 1:
        sys.exit(f"mutate: cannot find {name} once in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text.replace(statement, f" {new} {written}"))
    print(f"mutate: {name} before {args.port} changed from {old} to {new} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
