#!/usr/bin/env bash
# Landing checks
#
# The arguments are steps, which run in order. A "--" between them starts
# another lane of steps, and the lanes run side by side, so two lanes must
# never build the same file. A "==" ends a stage: the lanes of the next stage
# start when every lane before it has ended. Every step prints its outcome
# as it ends, and the run ends with the last lines of each failed step and
# one summary line. A step that cannot run, or leaves no outcome, counts as
# failed.

set -u
cd "$(dirname "$0")/.."

mkdir -p build/check
rm -f build/check/*.result

# Split the arguments into stages of lanes, one lane per word of a stage
stages=()
stage=""
lane=""
for argument in "$@"; do
    case "${argument}" in
        --) stage+="${lane}:"; lane="" ;;
        ==) stages+=("${stage}${lane}"); stage=""; lane="" ;;
        *) lane+=",${argument}" ;;
    esac
done
stages+=("${stage}${lane}")

# Run one lane and leave an outcome file for each of its steps
run_lane() {
    local step log start result seconds
    for step in ${1//,/ }; do
        log="build/check/${step}.log"
        echo "check: ${step} started $(date +%H:%M:%S)"
        start=$(date +%s)
        if make --no-print-directory "${step}" </dev/null >"${log}" 2>&1; then
            result=passed
        else
            result=FAILED
        fi
        seconds=$(( $(date +%s) - start ))
        echo "${result} ${seconds}" > "build/check/${step}.result"
        echo "check: ${step} ${result} in ${seconds} s"
    done
}

# Start each lane in a process group of its own, so that an interrupt also
# stops the make and tool processes beneath it
lane_groups=()
steps=()
trap 'for group in "${lane_groups[@]}"; do kill -TERM -- "-${group}" 2>/dev/null; done; exit 130' INT TERM
for stage in "${stages[@]}"; do
    lane_groups=()
    set -m
    for lane in ${stage//:/ }; do
        run_lane "${lane}" &
        lane_groups+=("$!")
        steps+=(${lane//,/ })
    done
    set +m
    wait
done

# Summary in the order the steps were given
passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
    read -r result seconds 2>/dev/null < "build/check/${step}.result" || result=missing
    if [ "${result}" = passed ]; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    failures+=("${step}")
    if [ "${result}" = missing ]; then
        echo "check: ${step} left no outcome, so it failed"
    else
        echo "check: ${step} FAILED in ${seconds} s, last lines of build/check/${step}.log:"
        tail -n 30 "build/check/${step}.log" | sed 's/^/    /'
    fi
done

if [ "${failed}" -gt 0 ]; then
    echo "check: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
