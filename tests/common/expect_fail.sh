#!/usr/bin/env bash
# ------------------------------------------------------------------
# expect_fail.sh    Check run on a bad input that must fail
# ------------------------------------------------------------------
# Usage: expect_fail.sh VERDICT_REGEX LOG COMMAND...
set -u
verdict=$1
log=$2
shift 2

"$@" > "$log" 2>&1
status=$?
line=$(grep -m 1 -E "^$verdict" "$log")
if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS selftest: the check failed as it must ($line)"
    exit 0
fi
tail -n 20 "$log"
echo "FAIL selftest: no '$verdict' from the check on its bad input (exit $status, log $log)"
exit 1
