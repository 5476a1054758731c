#!/usr/bin/env bash
# Broken variants of the models

set -u

# A line of the list names a variant, its model, the deadlock mode, the
# constants it changes, and the error text it must report or "no error"

list=$1
outdir=$2
here=$(dirname "$0")
passed=0
failed=0
mkdir -p "$outdir"

trim() {
    sed 's/^[[:space:]]*//; s/[[:space:]]*$//' <<<"$1"
}

while IFS='|' read -r name model deadlock settings expected; do
    name=$(trim "$name")
    case "$name" in ''|\#*) continue ;; esac
    model=$(trim "$model")
    deadlock=$(trim "$deadlock")
    expected=$(trim "$expected")

    # Run the variant and compare its result with the expected one
    bash "$here/run.sh" "$here/$model.m" "$outdir" "$name" "$deadlock" $settings \
        | tee "$outdir/$name.result"
    result=$(tail -1 "$outdir/$name.result")
    if [ "$expected" = "no error" ]; then
        case "$result" in *"no error found"*) ok=1 ;; *) ok=0 ;; esac
    else
        case "$result" in *"error \"$expected"*) ok=1 ;; *) ok=0 ;; esac
    fi
    if [ "$ok" -eq 1 ]; then
        passed=$((passed + 1))
        echo "variant $name: as expected"
    else
        failed=$((failed + 1))
        echo "variant $name: FAILED, expected: $expected"
    fi
done < "$list"

echo "variants: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
