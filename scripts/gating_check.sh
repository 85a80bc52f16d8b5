#!/usr/bin/env bash
# Clip lane clock gate, on the RTL or a patched copy
set -euo pipefail

usage="usage: scripts/gating_check.sh [OUT_DIR] [--patch FILE]"
root="$(cd "$(dirname "$0")/.." && pwd)"
out=""
patch_file=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch)
            [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
            patch_file="$2"
            shift 2
            ;;
        -*)
            echo "$usage" >&2
            exit 2
            ;;
        *)
            [ -z "$out" ] || { echo "$usage" >&2; exit 2; }
            out="$1"
            shift
            ;;
    esac
done
out="${out:-$root/build/checks/gating}"
models="${CELL_MODELS:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog}"
seed="${GATING_SEED:-1}"
: "${SIM_RUN:?SIM_RUN must name the simulator command, as tools/tools.mk sets it}"

# Resolve the patch before leaving the caller's folder
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "gating: FAIL: patch $patch_file is missing"; exit 1; }
    patch_file="$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")"
fi
mkdir -p "$out"
out="$(cd "$out" && pwd)"
rm -f "$out"/twiddled_*.log "$out/files.f"
cd "$root"

# Copy the RTL and apply the patch to the copy
rtl="$root/rtl"
if [ -n "$patch_file" ]; then
    rm -rf "$out/source"
    mkdir -p "$out/source"
    cp -r "$root/rtl" "$out/source/rtl"
    echo "gating: applying $patch_file to a copy in $out/source"
    if ! (cd "$out/source" && patch -p1 --batch --forward < "$patch_file"); then
        echo "gating: FAIL: the patch does not apply"
        exit 1
    fi
    rtl="$out/source/rtl"
fi

# List the lane's sources and the bench
for name in par_datapath_pkg par_clock_gate par_clip_front par_cmul par_lane; do
    echo "$rtl/$name.sv"
done > "$out/files.f"
echo "$root/tests/lane_gating_tb.sv" >> "$out/files.f"
for file in $(cat "$out/files.f") "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "gating: FAIL: $file is missing"; exit 1; }
done

# Simulate one lane kind with the kit's functional cell models
simulate() {
    local twiddled="$1"
    local log="$out/twiddled_$twiddled.log"
    local start=$SECONDS
    echo "gating: TWIDDLED $twiddled, seed $seed"
    set +e
    $SIM_RUN -DFUNCTIONAL -DUNIT_DELAY= "$models/primitives.v" "$models/sky130_fd_sc_hd.v" \
        -f "$out/files.f" --top lane_gating_tb -G TWIDDLED="$twiddled" --seed "$seed" > "$log" 2>&1
    local status=$?
    set -e
    grep -E '^gating: ERROR' "$log" | head -n 8 || true
    grep -E '^gating: (cycle|errors|[0-9]+ gated)|^GATING' "$log" || true
    local verdict
    verdict="$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -n 1 || true)"
    echo "gating: TWIDDLED $twiddled: exit $status, $((SECONDS - start)) s, log $log"
    if [ $status -eq 0 ] && [[ "$verdict" == "GATING PASS"* ]] && ! grep -q '^GATING FAIL' "$log"; then
        return 0
    fi
    [ -n "$verdict" ] || echo "gating: TWIDDLED $twiddled: no final line"
    return 1
}

# Run both lane kinds, which must pass
failed=0
for twiddled in 1 0; do
    simulate "$twiddled" || failed=1
done
if [ $failed -ne 0 ]; then
    echo "gating: FAIL"
    exit 1
fi
echo "gating: PASS"
