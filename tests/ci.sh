#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    Runs the CI steps and counts the results
# ------------------------------------------------------------------
# Usage: tests/ci.sh NAME=COMMAND ... [-- NAME=COMMAND ...] ...
# Steps between two -- form a group and run one after another; the groups run side by side.
set -u

mkdir -p build/ci
started=$(date +%s)

# ==================================================================
# Groups
# ==================================================================

groups=()
order=()
current=""
for argument in "$@"; do
    if [ "$argument" = "--" ]; then
        [ -n "$current" ] && groups+=("$current")
        current=""
        continue
    fi
    order+=("$argument")
    current="$current$argument"$'\n'
done
[ -n "$current" ] && groups+=("$current")

run_group() {
    local steps="$1"
    while IFS= read -r step; do
        [ -z "$step" ] && continue
        local name="${step%%=*}"
        local command="${step#*=}"
        local log="build/ci/${name}.log"
        local start
        start=$(date +%s)
        if bash -c "$command" >"$log" 2>&1; then
            echo "PASS $(( $(date +%s) - start ))" > "build/ci/${name}.status"
        else
            echo "FAIL $(( $(date +%s) - start ))" > "build/ci/${name}.status"
        fi
    done <<< "$steps"
}

for step in "${order[@]}"; do
    rm -f "build/ci/${step%%=*}.status"
done
pids=()
for group in "${groups[@]}"; do
    run_group "$group" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# ==================================================================
# Results in the order given
# ==================================================================

passed=0
failed=0
failures=""
for step in "${order[@]}"; do
    name="${step%%=*}"
    log="build/ci/${name}.log"
    read -r status seconds < "build/ci/${name}.status" 2>/dev/null || { status=FAIL; seconds="?"; }
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$status  $name  ($seconds s, log $log)"
    if [ "$status" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "wall time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
