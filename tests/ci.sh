#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    Runs the CI steps and counts the results
# ------------------------------------------------------------------
# Usage: tests/ci.sh NAME=COMMAND ...
set -u

passed=0
failed=0
failures=""
mkdir -p build/ci

for step in "$@"; do
    name="${step%%=*}"
    command="${step#*=}"
    log="build/ci/${name}.log"
    start=$(date +%s)
    if bash -c "$command" >"$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$status  $name  ($(( $(date +%s) - start )) s, log $log)"
    if [ "$status" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
