#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import collections
import re


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def unit_of(name, depth):
    parts = re.split(r"[./]", name.lstrip("\\"))[:-1]
    if not parts:
        return "(top)"
    # Name repeated units without their indexes, so that the sixteen lanes make one row
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser(
        description="Count cells, flip-flops and area by unit in a flat netlist whose cell names carry their path.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    pattern = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\(", re.M)
    instances = pattern.findall(open(args.netlist).read())
    for depth in sorted({1, args.depth}):
        cells = collections.Counter()
        area = collections.Counter()
        flops = collections.Counter()
        for master, name in instances:
            unit = unit_of(name, depth)
            cells[unit] += 1
            area[unit] += sizes.get(master, 0.0)
            if re.search(r"__s?df|__edf", master):
                flops[unit] += 1
        print(f"{'unit, depth ' + str(depth):58} {'cells':>8} {'flops':>7} {'area_um2':>12}")
        for unit in sorted(cells):
            print(f"{unit:58} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:12.0f}")
        print(f"{'total':58} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):12.0f}")
        print()


if __name__ == "__main__":
    main()
