#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL reference
set -euo pipefail

usage="usage: tools/equiv.sh [--mutate] WORK_DIR NETLIST"
mutate=0
if [ "${1:-}" = "--mutate" ]; then mutate=1; shift; fi
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }

here="$(cd "$(dirname "$0")" && pwd)"
design="${DESIGN:?DESIGN must name the top module}"
liberty="'$(realpath "$LIB_SLOW")', '$(realpath "$VIEWS_DIR/$SRAM_NAME.lib")'"

# Work in the real folder, with every input one folder below it, since the checker
# refuses paths through links and inputs in its own folder
work="$(realpath "$1")"
netlist="$(realpath "$2")"
[ -f "$work/ref/$design.v" ] || { echo "equiv: FAIL: no reference in $work/ref" >&2; exit 1; }
[ -f "$work/stages/ladder.txt" ] || { echo "equiv: FAIL: no synthesis stages in $work/stages" >&2; exit 1; }
run=good
[ $mutate -eq 1 ] && run=mutant
rm -rf "${work:?}/$run"
mkdir -p "$work/net" "$work/$run"

# Copy the netlist below the work folder, with one gate changed in the mutant
copy="net/$design.$run.v"
if [ $mutate -eq 1 ]; then
    python3 "$here/../scripts/mutate_gate.py" "$netlist" "$work/$copy"
    cmp -s "$netlist" "$work/$copy" && { echo "equiv: FAIL: the mutant equals the netlist" >&2; exit 1; }
else
    cp "$netlist" "$work/$copy"
fi

# Write the job from its template
sed -e "s|@DESIGN@|$design|g" -e "s|@NETLIST@|$copy|g" -e "s|@LIBERTY@|$liberty|g" \
    -e "s|@THREADS@|${CHECK_THREADS:-4}|g" -e "s|@WALL@|${EQUIV_WALL:-3600}|g" -e "s|@RUN@|$run|g" \
    "$here/equiv.job" > "$work/$run.job"

# Run the check
echo "equiv: eqcheck --config $work/$run.job"
start=$SECONDS
set +e
(cd "$work" && eqcheck --config "$run.job") > "$work/$run/eqcheck.out" 2>&1
status=$?
set -e
elapsed=$((SECONDS - start))
tail -n 15 "$work/$run/eqcheck.out"
echo "equiv: exit $status after ${elapsed} s"

# Judge the exit: 0 is equivalent, 1 not equivalent, anything else no answer
if [ $mutate -eq 0 ]; then
    if [ $status -eq 0 ]; then echo "equiv: PASS: $(basename "$netlist") equals the RTL"; exit 0; fi
    echo "equiv: FAIL: exit $status, see $work/$run/eqcheck.out"
    exit 1
fi
if [ $status -eq 1 ]; then echo "equiv: PASS: the mutant was found unequal"; exit 0; fi
echo "equiv: FAIL: the mutant gave exit $status, not 1"
exit 1
