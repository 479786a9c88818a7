#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with the counts
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step model make --no-print-directory model-test
step vectors make --no-print-directory vectors
step grade make --no-print-directory check-grade
step bench make --no-print-directory signoff-bench
step entries make --no-print-directory check-entries
step commit-window make --no-print-directory check-commit-window check-commit-window-bad
step placement make --no-print-directory place
step floorplan make --no-print-directory check-floorplan
step equivalence make --no-print-directory equivalence-placed
step early make --no-print-directory signoff-early

[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
