#!/usr/bin/env python3
"""Netlist copy in which the flip-flop behind one output port loses its reset."""

import argparse
import re
import sys

from scan_chains import BUFFER, INVERTER, Netlist

OUTPUT_PINS = ("Q", "Q_N", "X", "Y")
RESET_PINS = ("RESET_B", "SET_B")


def driver_of(netlist, net):
    for name, pins in netlist.pins.items():
        for pin in OUTPUT_PINS:
            if pins.get(pin) == net:
                return name, pin
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="ps_valid")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # Walk back from the port through buffers and inverters to a flip-flop with a reset
    net = args.port
    for _ in range(32):
        name, pin = driver_of(netlist, net)
        if name is None:
            sys.exit(f"unreset: nothing drives {net}")
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[name]["A"]
            continue
        reset = next((pin for pin in RESET_PINS if pin in netlist.pins[name]), None)
        if reset is None:
            sys.exit(f"unreset: {args.port} comes from {name} ({cell}), which has no reset pin")
        break
    else:
        sys.exit(f"unreset: no flip-flop found behind {args.port}")

    # Tie the reset pin inactive in the copy
    with open(args.netlist) as handle:
        text = handle.read()
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = text.index(" " + written) + 1
    end = text.index(";", start)
    statement, count = re.subn(r"\." + reset + r"\([^()]*\)", "." + reset + "(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"unreset: could not rewire {name}/{reset}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"unreset: {name} ({cell}) behind {args.port} has {reset} tied high in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
