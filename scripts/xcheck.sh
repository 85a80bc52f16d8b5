#!/usr/bin/env bash
# Unknowns after reset on the RTL
set -euo pipefail

usage="usage: scripts/xcheck.sh [OUT_DIR]"
[ $# -le 1 ] || { echo "$usage" >&2; exit 2; }
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/xcheck}"
models="${CELL_MODELS:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog}"
: "${SIM_RUN:?SIM_RUN must name the simulator command, as tools/tools.mk sets it}"
mkdir -p "$out"
cd "$root"

# List the sources: the RTL in design.json's order, the SRAM model and the bench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
echo "tb/sram_model.v" >> "$out/files.f"
echo "tb/x_check_tb.sv" >> "$out/files.f"
for file in $(cat "$out/files.f") "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "xcheck: FAIL: $file is missing"; exit 1; }
done

# Simulate in four states with the kit's functional cell models
simulate() {
    local name="$1"
    shift
    local start=$SECONDS
    set +e
    $SIM_RUN -DFUNCTIONAL -DUNIT_DELAY= "$models/primitives.v" "$models/sky130_fd_sc_hd.v" \
        -f "$out/files.f" --top x_check_tb "$@" > "$out/$name.log" 2>&1
    local status=$?
    set -e
    grep -E '^(xcheck|XCHECK)' "$out/$name.log" || true
    echo "xcheck: $name: exit $status, $((SECONDS - start)) s, log $out/$name.log"
    if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$out/$name.log"; then
        return 0
    fi
    return 1
}

# Run with both resets, which must pass
echo "xcheck: both resets"
if ! simulate reset; then
    echo "xcheck: FAIL: a control output is unknown after reset"
    exit 1
fi

# Run with rst_n never asserted, which must be caught
echo "xcheck: rst_n left unasserted, expected to fail"
if simulate unreset +unreset=core; then
    echo "xcheck: FAIL: unknowns went unseen with rst_n never asserted"
    exit 1
fi
if ! grep -q '^xcheck: FAIL map_ready unknown' "$out/unreset.log"; then
    echo "xcheck: FAIL: the run without rst_n did not fail on map_ready"
    exit 1
fi
echo "xcheck: PASS"
