#!/usr/bin/env bash
# Model check run

set -u

# Exit 0 when no error is found, 1 on an error, 2 when the check cannot run
model=$1
outdir=$2
name=$3
deadlock=$4
shift 4

threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$outdir"
source="$outdir/$name.m"
log="$outdir/$name.log"

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
    echo "model $name: rumur or cc missing"
    exit 2
fi

# Set the chosen constants in a copy of the model
cp "$model" "$source" || exit 2
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: [0-9]*;" "$source"; then
        echo "model $name: no constant $constant in $model"
        exit 2
    fi
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
done

# Generate and compile the verifier
echo "model $name: generating with $threads threads ($*)"
if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$outdir/$name.c" "$source" >"$outdir/$name.gen" 2>&1; then
    cat "$outdir/$name.gen"
    exit 2
fi
if ! cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
        >"$outdir/$name.cc" 2>&1; then
    cat "$outdir/$name.cc"
    exit 2
fi

# Run it within the time limit
echo "model $name: checking, limit $limit s"
start=$(date +%s%N)
timeout "$limit" "$outdir/$name" >"$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
seconds=$(( milliseconds / 1000 )).$(( milliseconds % 1000 / 100 ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
    echo "model $name: FAILED, no result within $limit s"
    exit 2
fi
if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "model $name: no error found, $states, $seconds s"
    exit 0
fi
error=$(grep -A2 'is the error trace' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
    error=$(grep -o 'cover ".*" not hit' "$log" | head -1)
fi
if [ -n "$error" ]; then
    steps=$(grep -c '^Rule .*fired\.$' "$log")
    echo "model $name: error \"$error\" after $steps steps, $states, $seconds s"
    exit 1
fi
echo "model $name: FAILED, verifier exit $status without a result, see $log"
exit 2
