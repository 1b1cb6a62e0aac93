#!/usr/bin/env bash
# =============================================================================
# run_all.sh -- every unit test, one summary line
# =============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}
mkdir -p "$work"

passed=0
failed=0
failed_names=()

# Each unit test exits non-zero on any mismatch
for script in "$root"/tests/unit/run_*.sh; do
    name=$(basename "$script" .sh)
    [ "$name" = run_all ] && continue
    start=$(date +%s)
    if JP_UNIT_WORK="$work" bash "$script" > "$work/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "unit $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "unit $name: FAIL ($(( $(date +%s) - start )) s)"
        tail -5 "$work/$name.log"
    fi
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
