#!/usr/bin/env bash
# Make targets in turn, with a verdict for each
set -uo pipefail

label=$1
shift
logs=${LOG_DIR:-build/logs/$label}
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Run each target, keeping its log
for target in "$@"; do
    start=$SECONDS
    echo "$label: make $target"
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "$label: $target passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "$label: $target FAILED ($((SECONDS - start)) s), last lines of $logs/$target.log:"
        tail -n 15 "$logs/$target.log" | sed 's/^/    /'
    fi
done

# Summarize
if [ "$failed" -gt 0 ]; then
    echo "$label: failed: ${failures[*]}"
fi
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
