#!/usr/bin/env bash
# Runs each make target named on the command line, keeps its log, and prints one line per step and the count.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/steps
mkdir -p "$logs"

passed=0
failed=0
for step in "$@"; do
    start=$SECONDS
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step ($((SECONDS - start)) s)"
        tail -6 "$logs/$step.log" | cut -c1-300 | sed 's/^/    /'
    else
        failed=$((failed + 1))
        echo "FAIL $step ($((SECONDS - start)) s)"
        tail -40 "$logs/$step.log" | cut -c1-300 | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
