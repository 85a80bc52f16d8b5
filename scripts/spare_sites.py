#!/usr/bin/env python3
"""Spare cluster sites, from a placed layout

Writes the SPARE_SITES setting of flow/config.mk. Fourteen sites are named by the plan (specification,
section Spare cells): the west zone, the register file, the output stage, the east end of the
centre band, and five sites in each macro channel, at the intake's and output stage's pins among them.
The rest are the centres of a k-means clustering (Manhattan distance, medians) of the logic cells,
so that they follow the logic. Sites that fall on a macro or its halo move to the nearest edge.

Needs numpy. The release 1.4 plan was drawn from a base layout of its outline:
    scripts/spare_sites.py build/bonnethead_par/final/bonnethead_par.def
"""

import argparse
import re
import sys

import numpy as np

NAMED_SITES = [
    (300, 700),    # west zone: APB slave, crossings, resets, test control
    (760, 650),    # register file
    (3880, 720),   # output stage
    (4650, 700),   # east end of the centre band, beside the I/O revision's pins
    (450, 1560), (1130, 1560), (2400, 1560), (3600, 1560), (4600, 1560),   # north channel, intake pins at 1130
    (450, 60), (1150, 60), (2400, 60), (3600, 60), (4700, 60),              # south channel, output pins at 4700
]
FREE_SITES = 20
ITERATIONS = 40
SEED = 1
# K-means from one random start can settle with sites bunched in the middle: keep the best of several
STARTS = 8
HALO_UM = 6.0
CLEARANCE_UM = 10.0
PHYSICAL = ("tapvpwrvgnd", "decap", "fill_", "diode")


def read_layout(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    logic, macros = [], []
    # A component may span several lines, so read it statement by statement
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if "sram" in master:
            macros.append((x, y))
        elif not any(part in master for part in PHYSICAL) and not name.startswith("spare_"):
            logic.append((x, y))
    return np.array(logic), macros


def off_macros(site, macros, width, height):
    x, y = site
    for mx, my in macros:
        if mx - HALO_UM <= x <= mx + width + HALO_UM and my - HALO_UM <= y <= my + height + HALO_UM:
            options = [(mx - CLEARANCE_UM, y), (mx + width + CLEARANCE_UM, y),
                       (x, my - CLEARANCE_UM), (x, my + height + CLEARANCE_UM)]
            return min(options, key=lambda o: abs(o[0] - x) + abs(o[1] - y))
    return site


def cluster(cells, named, macros, macro_size, seed):
    rng = np.random.default_rng(seed)
    free = cells[rng.choice(len(cells), FREE_SITES, replace=False)].astype(float)
    for _ in range(ITERATIONS):
        sites = np.vstack([named, free])
        nearest = (np.abs(cells[:, None, 0] - sites[None, :, 0]) + np.abs(cells[:, None, 1] - sites[None, :, 1])).argmin(1)
        for k in range(FREE_SITES):
            members = cells[nearest == len(named) + k]
            if len(members):
                free[k] = np.median(members, 0)
        free = np.array([off_macros(site, macros, *macro_size) for site in free])

    # Named sites first, then the free ones from west to east
    sites = [(round(x, -1), round(y, -1)) for x, y in named.tolist()]
    sites += sorted((round(x, -1), round(y, -1)) for x, y in free.tolist())
    distance = np.min(np.stack([np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y) for x, y in sites]), 0)
    return sites, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(683.1, 416.5), help="um")
    args = parser.parse_args()
    cells, macros = read_layout(args.def_file)
    named = np.array(NAMED_SITES, dtype=float)
    best = None
    for start in range(STARTS):
        sites, distance = cluster(cells, named, macros, args.macro_size, SEED + start)
        reach = np.percentile(distance, 95)
        print(f"# start {start}: 95% within {reach:.0f} um, {distance.max():.0f} um at most", file=sys.stderr)
        if best is None or reach < best[0]:
            best = (reach, sites, distance)
    reach, sites, distance = best
    print(f"# {len(sites)} sites, {len(cells)} logic cells: reach {distance.max():.0f} um at most, "
          f"95% within {reach:.0f} um", file=sys.stderr)
    print("export SPARE_SITES = \\")
    lines = [f"    {x:.0f} {y:.0f}" for x, y in sites]
    print(" \\\n".join(lines))


if __name__ == "__main__":
    main()
