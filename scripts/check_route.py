#!/usr/bin/env python3
"""Route check"""

import argparse
import fnmatch
import os
import re
import sys
import tempfile

DESIGN = "bonnethead_par"
PENDING = "signoff/pending"


def log(message):
    print(f"check_route: {message}", flush=True)


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def pending_keys(path):
    if not os.path.isfile(path):
        return []
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    """True if a pending row covers DESIGN:slack:CHECK..."""
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(DESIGN, parts[0]) and parts[1] == "slack":
            if len(parts) == 2 or fnmatch.fnmatch(f"{check}/x/y", parts[2]) or parts[2].startswith(check):
                return True
    return False


SPARE_CLOCK_PIN = re.compile(r"spare_\d+_dfrtp_\d+_\d+/CLK")


def judge(folder, pending):
    """Findings on the route's reports; an unreadable report is a finding too"""
    findings = []
    try:
        checks = read(folder, "checks.rpt")
        setup_report = read(folder, "check_setup.rpt")
        route_log = read(folder, "route.log")
        timing = read(folder, "routed.timing.rpt")
        drc = read(folder, "drc.rpt")
        antenna = read(folder, "antenna.rpt")
    except FileNotFoundError as error:
        return [str(error)]

    # Constraints
    match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", setup_report)
    if match:
        names = [line.strip() for line in setup_report[match.end():].splitlines() if line.startswith("  ")]
        findings.append(f"{match.group(1)} unconstrained endpoints, such as {', '.join(names[:5])}")
    # Spare flip-flops have their clock pins tied (specification, section Spare cells), and no other
    # register may be unclocked
    lines = setup_report.splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("Warning:") or "unconstrained endpoint" in line:
            continue
        names = []
        for following in lines[index + 1:]:
            if not following.startswith("  "):
                break
            names.append(following.strip())
        if "unclocked register/latch pins" in line and names and all(SPARE_CLOCK_PIN.fullmatch(name) for name in names):
            log(f"note: {len(names)} unclocked register pins, all spare flip-flops' tied clock pins")
            continue
        others = [name for name in names if not SPARE_CLOCK_PIN.fullmatch(name)]
        findings.append(f"check_setup: {line[9:].strip()}" + (f" such as {', '.join(others[:3])}" if others else ""))
    unmatched = sorted({line.strip() for line in route_log.splitlines() if re.search(r"STA-\d+\].* not found", line)})
    if unmatched:
        findings.append(f"{len(unmatched)} constraints match nothing, such as {unmatched[0]}")

    # Macros, supplies and wires
    counts = {}
    for line in checks.splitlines():
        words = line.split()
        if len(words) >= 2 and re.fullmatch(r"\d+", words[1]):
            counts[words[0]] = (int(words[1]), " ".join(words[2:]))
    for key, what in (("illegal_macros", "macros are not fixed inside the core"),
                      ("unconnected_supply_pins", "supply pins are on no net"),
                      ("grid_faults_VDD", "VDD grid check failed"),
                      ("grid_faults_VSS", "VSS grid check failed"),
                      ("unrouted_nets", "nets have no wires")):
        if key not in counts:
            findings.append(f"checks.rpt has no line {key}")
        elif counts[key][0]:
            findings.append(f"{counts[key][0]} {what}: {counts[key][1]}".rstrip(": "))

    # Router markers: the last count in the log, and the router's report
    totals = re.findall(r"Number of violations = (\d+)", route_log)
    if not totals:
        findings.append("route.log gives no violation count of the router")
    elif int(totals[-1]):
        findings.append(f"the router left {totals[-1]} violations")
    if drc.strip():
        findings.append(f"drc.rpt lists violations: {drc.strip().splitlines()[0]}")
    match = re.search(r"(\d+) (?:nets? )?violat", antenna)
    if antenna.strip() and (not match or int(match.group(1))):
        findings.append(f"antenna.rpt: {antenna.strip().splitlines()[0]}")

    # Slack, unless pending
    for side, check in (("max", "setup"), ("min", "hold")):
        match = re.search(rf"worst slack {side} (-?[0-9.]+|INF)", timing)
        if not match:
            findings.append(f"routed.timing.rpt has no worst {check} slack")
            continue
        slack = float("inf") if match.group(1) == "INF" else float(match.group(1))
        if slack < 0 and not listed(pending, check):
            findings.append(f"worst {check} slack {slack} ns, and {PENDING} lists no {DESIGN}:slack:{check} row")
        elif slack < 0:
            log(f"note: worst {check} slack {slack} ns is pending")
    return findings


def self_test():
    good = {
        "checks.rpt": "illegal_macros 0\nunconnected_supply_pins 0\ngrid_faults_VDD 0\ngrid_faults_VSS 0\nunrouted_nets 0\n",
        "check_setup.rpt": "",
        "route.log": "[INFO DRT-0199]   Number of violations = 12.\n[INFO DRT-0199]   Number of violations = 0.\n",
        "routed.timing.rpt": "worst slack max 0.15\nworst slack min 0.11\ntns max 0.00\n",
        "drc.rpt": "",
        "antenna.rpt": "",
    }
    bad = {
        "check_setup.rpt": ("Warning: There are 2 unconstrained endpoints.\n  apb_paddr[0]\n", "unconstrained"),
        "route.log": ("[WARNING STA-0363] pin 'u_x/A' not found.\n[INFO DRT-0199]   Number of violations = 3.\n", "match nothing"),
        "checks.rpt": (good["checks.rpt"].replace("illegal_macros 0", "illegal_macros 1 u_macro"), "macros"),
        "routed.timing.rpt": ("worst slack max -0.05\nworst slack min 0.11\n", "setup slack"),
        "drc.rpt": ("violation type: Short\n", "drc.rpt"),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        def run(name, files, pending_rows):
            folder = os.path.join(root, name)
            os.makedirs(folder)
            for file, text in files.items():
                with open(os.path.join(folder, file), "w") as handle:
                    handle.write(text)
            return judge(folder, pending_rows)

        if run("good", good, []):
            log("self-test: FAIL: a clean route was judged bad")
            failures += 1
        for file, (text, word) in bad.items():
            found = run(f"bad_{file}", {**good, file: text}, [])
            if not any(word in finding for finding in found):
                log(f"self-test: FAIL: a bad {file} was not caught ({found})")
                failures += 1
            else:
                log(f"self-test: a bad {file} fails: {found[0]}")
        missing = dict(good)
        del missing["checks.rpt"]
        if not run("missing", missing, []):
            log("self-test: FAIL: a missing report was not caught")
            failures += 1
        spares = "Warning: There are 2 unclocked register/latch pins.\n  spare_0_dfrtp_1_0/CLK\n  spare_0_dfrtp_1_1/CLK\n"
        if run("spares", {**good, "check_setup.rpt": spares}, []):
            log("self-test: FAIL: the spare flip-flops' tied clock pins were judged bad")
            failures += 1
        unclocked = spares.replace("There are 2", "There are 3") + "  u_regs.run_reg/CLK\n"
        found = run("unclocked", {**good, "check_setup.rpt": unclocked}, [])
        if not any("u_regs.run_reg/CLK" in finding for finding in found):
            log(f"self-test: FAIL: an unclocked register beside the spares was not caught ({found})")
            failures += 1
        else:
            log(f"self-test: an unclocked register beside the spares fails: {found[0]}")
        late = {**good, "routed.timing.rpt": "worst slack max -0.05\nworst slack min 0.11\n"}
        if run("pending", late, [f"{DESIGN}:slack:setup/func/ss"]):
            log("self-test: FAIL: a pending setup miss was judged bad")
            failures += 1
    if failures:
        log(f"self-test: FAIL: {failures} cases")
        sys.exit(1)
    log("self-test: PASS")


def main():
    parser = argparse.ArgumentParser(description="Judges the route's reports for CI.")
    parser.add_argument("folder", nargs="?", help="the route step's results")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.folder:
        parser.error("give the route step's folder")
    findings = judge(args.folder, pending_keys(args.pending))
    for finding in findings:
        log(f"FAIL: {finding}")
    if findings:
        sys.exit(1)
    log(f"PASS: {args.folder}")


if __name__ == "__main__":
    main()
