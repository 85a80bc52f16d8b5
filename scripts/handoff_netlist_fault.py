#!/usr/bin/env python3
"""Netlist copy in which one ordinary register's clock pin is tied to a constant or left open.

The copy feeds the hand-off check's self-test (make test-handoff): the check must let pass the
spare flip-flops' tied clock pins and nothing else. The register is the first instance of the
cell (--cell) that is not a spare, or the one named by --instance. The script stops with an error
when it finds no such instance, or when the copy does not differ from the netlist in exactly that
one connection, so that a test built on it cannot pass vacuously.
"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_\d+_")
# Escaped identifiers (a backslash up to white space) and comments, which may hold ; ( ) or .
OPAQUE = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/", re.S)
HEADER = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\S+)\s*\(")


def mask(text):
    """The text with escaped identifiers and comments blanked, offsets and lines kept."""
    return OPAQUE.sub(lambda match: re.sub(r"[^\n]", "x", match.group(0)), text)


def instances(text):
    """Cell, name and span of every instance statement, in netlist order."""
    masked = mask(text)
    start = masked.index(";") + 1  # past the module header
    found = []
    for end in (match.start() for match in re.finditer(";", masked)):
        if end < start:
            continue
        match = HEADER.match(masked, start, end)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            name = text[match.start(2):match.end(2)]
            found.append((match.group(1), name[1:] if name.startswith("\\") else name, start, end))
        start = end + 1
    return found


def connection(text, start, end, pin):
    """Span of what is inside .PIN( ... ) of the statement, or None without such a connection."""
    masked = mask(text[start:end])
    matches = list(re.finditer(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", masked))
    if len(matches) != 1:
        return None
    return start + matches[0].start(1), start + matches[0].end(1)


def connections(text, cell, pin):
    """Net on the pin of every instance of the cell, by instance name."""
    nets = {}
    for kind, name, start, end in instances(text):
        if kind == cell:
            span = connection(text, start, end, pin)
            nets[name] = text[span[0]:span[1]].strip() if span else None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("tie", "zero", "open"), required=True,
                        help="tie: to the LO net of the first tie cell; zero: to 1'b0; open: unconnected")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__sdfxtp_1")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--instance", help="the register to edit, rather than the cell's first one")
    parser.add_argument("--tie-cell", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--name-file", help="file to receive the edited pin's name, instance/pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells = instances(text)

    # The register: the cell's first instance that is not a spare, with its pin connected
    candidates = [entry for entry in cells if entry[0] == args.cell and not SPARE.match(entry[1])]
    if args.instance:
        candidates = [entry for entry in candidates if entry[1] == args.instance]
    if not candidates:
        sys.exit(f"handoff_netlist_fault: no {args.cell} instance"
                 f"{' named ' + args.instance if args.instance else ''} outside the spares in {args.netlist}")
    _, name, start, end = candidates[0]
    span = connection(text, start, end, args.pin)
    if span is None:
        sys.exit(f"handoff_netlist_fault: {name} has no single .{args.pin}( ) connection")
    old = text[span[0]:span[1]].strip()
    if not old:
        sys.exit(f"handoff_netlist_fault: {name}/{args.pin} is already unconnected")

    # What the pin is to be connected to
    if args.fault == "open":
        new, source = "", "left unconnected"
    elif args.fault == "zero":
        new, source = "1'b0", "tied to 1'b0"
    else:
        ties = [entry for entry in cells if entry[0] == args.tie_cell]
        lows = [(entry[1], connection(text, entry[2], entry[3], "LO")) for entry in ties]
        lows = [(tie, text[low[0]:low[1]].strip()) for tie, low in lows if low]
        lows = [(tie, net) for tie, net in lows if net]
        if not lows:
            sys.exit(f"handoff_netlist_fault: no {args.tie_cell} with its LO output connected in {args.netlist}")
        tie, new = lows[0]
        source = f"tied to {new}, the LO output of {tie} ({args.tie_cell})"
    if new == old:
        sys.exit(f"handoff_netlist_fault: {name}/{args.pin} is already on {old}")

    edited = text[:span[0]] + new + text[span[1]:]

    # The copy must differ in that one connection and nothing else
    before = connections(text, args.cell, args.pin)
    after = connections(edited, args.cell, args.pin)
    changed = sorted(key for key in before.keys() | after.keys() if before.get(key, "?") != after.get(key, "?"))
    if changed != [name] or (after[name] or "") != new:
        sys.exit(f"handoff_netlist_fault: the edit of {name}/{args.pin} did not apply as meant (changed: {changed})")
    if [entry[:2] for entry in instances(edited)] != [entry[:2] for entry in cells]:
        sys.exit("handoff_netlist_fault: the copy's instances do not match the netlist's")

    with open(args.output, "w") as handle:
        handle.write(edited)
    if args.name_file:
        with open(args.name_file, "w") as handle:
            handle.write(f"{name}/{args.pin}\n")
    print(f"handoff_netlist_fault: {name}/{args.pin} ({args.cell}) was on {old}, {source} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
