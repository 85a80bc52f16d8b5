#!/usr/bin/env python3
"""Spare cell check

Counts the spare cells of a final layout by kind and cluster against the plan of the specification
(section Spare cells), and checks that each cluster sits at its site, that every spare input but a
diode's is tied to its cluster's tie cell and nothing else, that every output is open, that no spare
is on a clock net or a scan chain, that the east channel holds none, and the clusters' reach over
the logic.

    scripts/check_spares.py --lef SC_LEF LAYOUT.def [--report FILE] [--patch PATCH.rpt]
    scripts/check_spares.py --make-bad missing-cluster|open-input LAYOUT.def BAD.def
"""

import argparse
import collections
import re
import sys

# The plan of the specification, section Spare cells
PREFIX = "sky130_fd_sc_hd__"
TIE = "conb_1"
MIX = {
    "dfrtp_1": 2, "nand2_1": 3, "nor2_1": 3, "a21oi_1": 2, "o21ai_1": 2, "mux2_1": 2, "xor2_1": 2,
    "inv_1": 2, "inv_4": 1, "buf_1": 2, "buf_4": 1, "diode_2": 4, TIE: 1,
}
SITES = [
    (300, 700), (760, 650), (3880, 720), (4650, 700),
    (450, 1560), (1130, 1560), (2400, 1560), (3600, 1560), (4600, 1560),
    (450, 60), (1150, 60), (2400, 60), (3600, 60), (4700, 60),
    (680, 920), (860, 810), (890, 990), (1320, 650), (1320, 920), (1560, 710), (1720, 970),
    (1860, 660), (2030, 860), (2230, 640), (2350, 930), (2610, 710), (2750, 950), (2910, 660),
    (3060, 930), (3190, 680), (3370, 940), (3470, 650), (3660, 880), (3720, 650),
]
SITE_REACH_UM = 60.0        # a spare's centre from its cluster's site, Manhattan
REACH_MAX_UM = 800.0        # every logic cell from the nearest cluster, Manhattan
REACH_P95_UM = 300.0        # 95% of the logic cells
PHYSICAL = ("tapvpwrvgnd_", "decap_", "fill_", "diode_")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
NAME = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")


def log(message):
    print(f"check_spares: {message}", flush=True)


def read_lef(path):
    """Signal pins of each master, by direction, and each master's size."""
    pins, sizes = {}, {}
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        pins[name] = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
            if use and use.group(1).upper() in ("POWER", "GROUND"):
                continue
            pins[name][pin.group(1)] = direction.group(1).upper() if direction else "UNKNOWN"
    return pins, sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"check_spares: FAIL: {path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\))?", statement, re.S)
        if match:
            x = int(match.group(4)) / units if match.group(4) else None
            y = int(match.group(5)) / units if match.group(5) else None
            components[match.group(1)] = (match.group(2), match.group(3), x, y)
    start, end = text.find("\nNETS"), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"check_spares: FAIL: {path} has no NETS section")
    nets, pin_net, clock_nets = {}, {}, set()
    for statement in text[start:end].split(";"):
        # Spare nets, and the clock nets with the trunk from the clock pins, which the flow makes as signal nets
        if "spare_" not in statement and "USE CLOCK" not in statement and not CLOCK_NET.match(statement):
            continue
        head = re.search(r"-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        body = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[net] = pins
        if re.search(r"\+\s*USE\s+CLOCK", statement):
            clock_nets.add(net)
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    return components, nets, pin_net, clock_nets


CLOCK_PORTS = ("clk", "pclk")
CLOCK_NET = re.compile(r"\s*-\s+(clk|pclk|clk_trunk_net_\d+|clk_tap)\s")
GATE = re.compile(r"__s?dlclkp_")
FLOP = re.compile(r"__s?df[a-z]*_")


def clock_leaves(components, nets, lef_pins):
    """Leaf nets of each clock's ungated tree: the nets that clock flip-flops, with their root and sinks."""
    driver, input_net = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(inst, ("", "", None, None))[0]
            direction = lef_pins.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                input_net.setdefault(inst, []).append(net)

    def root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            inst, pin = driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "PIN":
                return pin
            if GATE.search(components[inst][0]):
                return None
            upstream = input_net.get(inst, [])
            if len(upstream) != 1:
                return None
            net = upstream[0]
        return None

    leaves = {}
    for net, pins in nets.items():
        if net.startswith("spare_"):
            continue
        sinks = [(inst, pin) for inst, pin in pins if inst != "PIN" and FLOP.search(components.get(inst, ("",))[0])
                 and lef_pins.get(components[inst][0], {}).get(pin) == "INPUT" and pin == "CLK"]
        if not sinks:
            continue
        clock = root(net)
        if clock:
            points = [components[inst][2:] for inst, _ in sinks]
            leaves[net] = (clock, driver.get(net, ("?", "?"))[0], points)
    return leaves


def nearest_leaves(centres, components, nets, lef_pins):
    """For each cluster, the nearest leaf net of each ungated clock tree."""
    leaves = clock_leaves(components, nets, lef_pins)
    rows = []
    for index, (cx, cy) in enumerate(centres):
        row = [index]
        for clock in CLOCK_PORTS:
            best = None
            for net, (root, driver, points) in leaves.items():
                if root != clock:
                    continue
                distance = min(abs(x - cx) + abs(y - cy) for x, y in points)
                if best is None or distance < best[0]:
                    best = (distance, net, driver, len(points))
            row.append(best)
        rows.append(row)
    return leaves, rows


def read_patch(path):
    """Spares that a metal patch uses, and the cells that it leaves tied off."""
    used, tied = {}, set()
    if path:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["spare"]:
                used[fields[1]] = fields[2]
            elif fields[:1] == ["tied"]:
                tied.add(fields[1])
        if not used:
            raise SystemExit(f"check_spares: FAIL: {path} names no used spare")
    return used, tied


def check(def_path, lef_path, report_path=None, patch_path=None):
    lef_pins, sizes = read_lef(lef_path)
    components, nets, pin_net, clock_nets = read_def(def_path)
    used, tied_off = read_patch(patch_path)
    failures = []
    for name in used:
        if name not in components:
            failures.append(f"{name}: used by the patch, but not in the layout")

    # Spares by cluster and kind
    clusters = collections.defaultdict(lambda: collections.Counter())
    members = collections.defaultdict(list)
    for name, (master, status, x, y) in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        kind = master[len(PREFIX):] if master.startswith(PREFIX) else master
        if name.endswith("_tie"):
            match = re.match(r"^spare_(\d+)_tie$", name)
        if not match:
            failures.append(f"{name}: a name outside the plan")
            continue
        cluster = int(match.group(1))
        clusters[cluster][kind] += 1
        members[cluster].append(name)

    print(f"{'cluster':>7} {'site (um)':>12} " + " ".join(f"{kind:>8}" for kind in MIX) + f" {'cells':>6} {'off site':>8}")
    totals = collections.Counter()
    centres = []
    east_edge = max((x + 683.1 for master, status, x, y in components.values() if master == SRAM and x is not None), default=None)
    if east_edge is None:
        failures.append("no SRAM found, so the east channel is unknown")
    for index, site in enumerate(SITES):
        counts = clusters.get(index, collections.Counter())
        totals.update(counts)
        worst = 0.0
        points = []
        for name in members.get(index, []):
            master, status, x, y = components[name]
            if status not in ("PLACED", "FIXED") or x is None:
                failures.append(f"{name}: {status}, not placed")
                continue
            width, height = sizes.get(master, (0.0, 0.0))
            cx, cy = x + width / 2, y + height / 2
            points.append((cx, cy))
            worst = max(worst, abs(cx - site[0]) + abs(cy - site[1]))
            if east_edge is not None and x + width > east_edge:
                failures.append(f"{name}: in the east channel (x = {x:.1f} um, channel from {east_edge:.1f} um)")
        if points:
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        print(f"{index:7d} {site[0]:6d},{site[1]:5d} " + " ".join(f"{counts.get(kind, 0):8d}" for kind in MIX)
              + f" {sum(counts.values()):6d} {worst:7.1f}")
        if not counts:
            failures.append(f"cluster {index} at {site}: missing")
            continue
        for kind, planned in MIX.items():
            if counts.get(kind, 0) != planned:
                failures.append(f"cluster {index}: {counts.get(kind, 0)} {kind}, planned {planned}")
        for kind in counts:
            if kind not in MIX:
                failures.append(f"cluster {index}: {counts[kind]} {kind}, a kind outside the plan")
        if worst > SITE_REACH_UM:
            failures.append(f"cluster {index}: a spare {worst:.1f} um from the site, over {SITE_REACH_UM} um")
    extra = sorted(set(clusters) - set(range(len(SITES))))
    for index in extra:
        failures.append(f"cluster {index}: not in the plan")
    print(f"{'all':>7} {'':>12} " + " ".join(f"{totals.get(kind, 0):8d}" for kind in MIX) + f" {sum(totals.values()):6d}")

    # Ties, open outputs, clock nets and scan chains
    tied = unconnected_diodes = 0
    for index in range(len(SITES)):
        tie = f"spare_{index}_tie"
        if tie not in components:
            continue
        low = pin_net.get((tie, "LO"))
        if low is None:
            failures.append(f"{tie}: its LO output drives no net")
            continue
        if (tie, "HI") in pin_net:
            failures.append(f"{tie}: its HI output is connected ({pin_net[(tie, 'HI')]})")
        if low in clock_nets:
            failures.append(f"{low}: a clock net")
        for inst, pin in nets[low]:
            if inst == "PIN":
                failures.append(f"{low}: reaches the port {pin}")
            elif inst in used:
                failures.append(f"{low}: still reaches {inst}/{pin}, which the patch uses")
            elif not inst.startswith(f"spare_{index}_") and inst not in tied_off:
                failures.append(f"{low}: reaches {inst}/{pin}, which is not a spare of cluster {index}")
        for name in members.get(index, []):
            if name == tie:
                continue
            master = components[name][0]
            if master not in lef_pins:
                failures.append(f"{name}: master {master} not in the LEF")
                continue
            if name in used:
                # A used spare has every pin on a net of the patch, and no input on a tie
                for pin, direction in lef_pins[master].items():
                    net = pin_net.get((name, pin))
                    if net is None:
                        failures.append(f"{name}/{pin}: used by the patch, but left open")
                    elif direction == "OUTPUT" and len(nets.get(net, [])) < 2:
                        failures.append(f"{name}/{pin}: used by the patch, but {net} has no load")
                    elif direction == "INPUT" and net.startswith("spare_"):
                        failures.append(f"{name}/{pin}: used by the patch, but still on {net}")
                continue
            for pin, direction in lef_pins[master].items():
                net = pin_net.get((name, pin))
                if "__diode_" in master:
                    if net is not None:
                        failures.append(f"{name}/{pin}: a spare diode on {net}")
                    else:
                        unconnected_diodes += 1
                elif direction == "INPUT":
                    if net is None:
                        failures.append(f"{name}/{pin}: input left open")
                    elif net != low:
                        failures.append(f"{name}/{pin}: on {net}, not on its tie net {low}")
                    else:
                        tied += 1
                elif net is not None:
                    failures.append(f"{name}/{pin}: output on {net}, not open")
        for name in members.get(index, []):
            if components[name][0].startswith(PREFIX + "sdf"):
                failures.append(f"{name}: a scan flip-flop")
    log(f"{tied} spare inputs tied, {unconnected_diodes} spare diodes open, outputs open")

    # Reach: every logic cell from the nearest cluster
    distances = []
    worst_cell = None
    for name, (master, status, x, y) in components.items():
        kind = master[len(PREFIX):] if master.startswith(PREFIX) else master
        if name.startswith("spare_") or master == SRAM or kind.startswith(PHYSICAL) or x is None:
            continue
        if not centres:
            break
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        distances.append(distance)
        if worst_cell is None or distance > worst_cell[0]:
            worst_cell = (distance, name)
    if distances:
        distances.sort()
        p95 = distances[int(0.95 * (len(distances) - 1))]
        log(f"reach over {len(distances)} logic cells: {distances[-1]:.0f} um at most ({worst_cell[1]}), "
            f"95% within {p95:.0f} um, mean {sum(distances) / len(distances):.0f} um")
        if distances[-1] > REACH_MAX_UM:
            failures.append(f"reach {distances[-1]:.0f} um at {worst_cell[1]}, over {REACH_MAX_UM:.0f} um")
        if p95 > REACH_P95_UM:
            failures.append(f"95% reach {p95:.0f} um, over {REACH_P95_UM:.0f} um")
    else:
        failures.append("no logic cell or no cluster, so the reach is unknown")

    # Clock leaves near each cluster, for a spare flip-flop that a later change clocks
    leaves, rows = nearest_leaves(centres, components, nets, lef_pins)
    log(f"{len(leaves)} leaf nets of the ungated clk and pclk trees; the nearest to each cluster:")
    for index, *best in rows:
        text = []
        for clock, found in zip(CLOCK_PORTS, best):
            if found:
                distance, net, driver, sinks = found
                text.append(f"{clock}: {net} ({driver}, {sinks} sinks) {distance:.0f} um")
        print(f"  cluster {index:2d}: " + "; ".join(text))

    spares = sum(totals.values())
    logic = len(distances)
    log(f"{spares} spare cells in {len(members)} clusters, {len(SITES)} planned")
    if used:
        used_kinds = collections.Counter(components[name][0][len(PREFIX):] for name in used if name in components)
        log(f"{len(used)} spares used by the patch; by kind, used and left: "
            + ", ".join(f"{kind} {used_kinds.get(kind, 0)}/{totals.get(kind, 0) - used_kinds.get(kind, 0)}"
                        for kind in MIX if kind != TIE))
        log(f"{len(tied_off)} cells of the start tied off by the patch: {' '.join(sorted(tied_off))}")
    for failure in failures[:40]:
        log(f"FAIL: {failure}")
    if len(failures) > 40:
        log(f"FAIL: and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    log(f"{verdict}: {len(failures)} failures")
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(f"spares {spares}\nclusters {len(members)}\nlogic_cells {logic}\nused {len(used)}\n"
                         f"failures {len(failures)}\n")
    return not failures


def make_bad(kind, source, target):
    """Write a copy of a layout with one cluster missing, or with one spare input left open."""
    text = open(source).read()
    if kind == "missing-cluster":
        text = re.sub(r"\n\s*- spare_5_\S+ [^;]*;", "", text)
        text = re.sub(r"\n\s*- spare_5_lo\b[^;]*;", "", text)
    elif kind == "open-input":
        text, count = re.subn(r"\(\s*spare_7_nand2_1_0\s+A\s*\)", "", text)
        if count != 1:
            raise SystemExit(f"check_spares: could not open spare_7_nand2_1_0/A in {source} ({count} matches)")
    else:
        raise SystemExit(f"check_spares: unknown bad layout {kind}")
    open(target, "w").write(text)
    log(f"wrote {target}: {kind}")


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a final layout against the plan.")
    parser.add_argument("--lef", help="standard-cell LEF")
    parser.add_argument("--report", help="summary file")
    parser.add_argument("--patch", help="patch report of a metal revision, naming the spares that it uses")
    parser.add_argument("--make-bad", choices=["missing-cluster", "open-input"])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.make_bad:
        if len(args.files) != 2:
            parser.error("--make-bad takes a layout and the bad copy's path")
        make_bad(args.make_bad, *args.files)
        return 0
    if not args.lef or len(args.files) != 1:
        parser.error("give --lef and one layout")
    return 0 if check(args.files[0], args.lef, args.report, args.patch) else 1


if __name__ == "__main__":
    sys.exit(main())
