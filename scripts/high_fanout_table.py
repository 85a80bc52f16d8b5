#!/usr/bin/env python3
"""High-fanout nets of a layout, one row a net with its slack in each corner and mode

Reads the reports of scripts/high_fanout.tcl (one a corner and mode, named CORNER.MODE.tsv) and
prints one table: the tree of each net (the same in every report, which is checked) and its
worst late and early slack in each. Stops on a report that is missing a column or a net."""

import argparse
import os
import sys

CHECKS = ["recovery", "removal", "setup", "hold"]
COLUMNS = ["net", "driver", "driver master", "loads", "loads by unit", "tree cells", "tree area um2",
           "levels", "longest chain wire um"] + [f"{check} {part}" for check in CHECKS
                                                 for part in ("slack ns", "endpoint")]
TREE = ["driver", "driver master", "loads", "loads by unit", "tree cells", "tree area um2", "levels",
        "longest chain wire um"]


def read_report(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# net\t"):
                header = line[2:].split("\t")
                if header != COLUMNS:
                    sys.exit(f"high_fanout_table: {path}: unexpected columns {header}")
                continue
            if line.startswith("#") or not line:
                continue
            if header is None:
                sys.exit(f"high_fanout_table: {path}:{number}: a row before the header")
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"high_fanout_table: {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            rows[fields[0]] = dict(zip(COLUMNS, fields))
    if header is None:
        sys.exit(f"high_fanout_table: {path}: no header")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="CORNER.MODE.tsv reports of scripts/high_fanout.tcl")
    args = parser.parse_args()

    runs = []
    for path in args.reports:
        name = os.path.basename(path)
        if not name.endswith(".tsv") or name.count(".") != 2:
            sys.exit(f"high_fanout_table: {path}: not named CORNER.MODE.tsv")
        runs.append((name[:-4], read_report(path)))
    nets = list(runs[0][1])
    for run, rows in runs:
        if sorted(rows) != sorted(nets):
            sys.exit(f"high_fanout_table: {run} lists other nets than {runs[0][0]}")
        for net in nets:
            for column in TREE:
                if rows[net][column] != runs[0][1][net][column]:
                    sys.exit(f"high_fanout_table: {net}: {column} differs between {runs[0][0]} and {run}")

    print(f"High-fanout nets ({len(nets)}), trees traced through buffers and inverters; slack in ns, "
          "worst over the net's reset and set pins (recovery, removal) and over its other loads (setup, hold)")
    for net in sorted(nets, key=lambda n: -int(runs[0][1][n]["loads"])):
        row = runs[0][1][net]
        print()
        print(f"{net}  driver {row['driver']} ({row['driver master']})")
        print(f"  loads {int(row['loads']):,}; tree cells {int(row['tree cells']):,}, "
              f"{float(row['tree area um2']):,.1f} um2; levels {row['levels']}; "
              f"longest chain wire {float(row['longest chain wire um']):,.1f} um")
        print(f"  loads by unit: {row['loads by unit'].replace(',', ', ')}")
        for run, rows in runs:
            entry = rows[net]
            for index, check in enumerate(CHECKS):
                label = run if index == 0 else ""
                print(f"  {label:10s} {check:8s} {entry[check + ' slack ns']:>8s} at {entry[check + ' endpoint']}")


if __name__ == "__main__":
    main()
