#!/usr/bin/env bash
# Landing checks
#
# Runs each step of the landing check in order, prints its outcome as it
# goes, and ends with one summary line.  A step that cannot run counts as
# failed.

set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failures=()
mkdir -p build/check

for step in "${steps[@]}"; do
    log="build/check/${step}.log"
    echo "check: ${step} started $(date +%H:%M:%S)"
    start=$(date +%s)
    if make --no-print-directory "${step}" >"${log}" 2>&1; then
        passed=$((passed + 1))
        echo "check: ${step} passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("${step}")
        echo "check: ${step} FAILED in $(( $(date +%s) - start )) s, last lines of ${log}:"
        tail -n 30 "${log}" | sed 's/^/    /'
    fi
done

if [ "${failed}" -gt 0 ]; then
    echo "check: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
