#!/usr/bin/env bash
# Reference model self-check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)
build=${BUILD_DIR:-$repo/build/model}
if [ -z "${SIM_RUN:-}" ]; then
  echo "run_model: FAIL, SIM_RUN names no simulator (make model sets it)"
  exit 1
fi
SIM=$SIM_RUN
seed=${SEED:-1}

# Write the file list
mkdir -p "$build"
printf '%s\n' "$here/par_model_pkg.sv" "$here/par_model_check.sv" > "$build/par_model_check.f"

# Run the check; extra arguments (plusargs) pass through
echo "run_model: $SIM -f $build/par_model_check.f --top par_model_check --seed $seed $*"
start=$SECONDS
status=0
timeout 120 $SIM -f "$build/par_model_check.f" --top par_model_check --seed "$seed" "$@" \
  2>&1 | tee "$build/par_model_check.log" || status=$?
echo "run_model: finished in $((SECONDS - start)) s, exit status $status"

# Require the closing line as well as a clean exit
if [ "$status" -ne 0 ] || ! grep -q '^par_model_check: all checks passed' "$build/par_model_check.log"; then
  echo "run_model: FAIL (log in $build/par_model_check.log)"
  exit 1
fi
echo "run_model: PASS"
