#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh    Runs the CI steps and counts their results
# ----------------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=()
log_dir=build/check/logs
mkdir -p "$log_dir"

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    printf '%-24s %s  %4d s\n' "$step" "$result" "$(( $(date +%s) - start ))"
    if [ "$result" = FAIL ]; then
        tail -n 40 "$log_dir/$step.log"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
