#!/bin/bash
# ============================================================================
# run_model.sh : build and run one Rumur model configuration
# ============================================================================
# usage: run_model.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the property or error that must fail.

set -u
name=$1
source=$2
expect=$3
shift 3

out=${FORMAL_DIR:-build/formal}
limit=${FORMAL_TIMEOUT:-300}
threads=${FORMAL_THREADS:-0}
mkdir -p "$out"

# Configuration
cp "$source" "$out/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $constant +: " "$out/$name.m"; then
        echo "$name: FAIL (no constant $constant in $source)"
        exit 1
    fi
    sed -i -E "s/^(  $constant +: ).*;/\1$value;/" "$out/$name.m"
done

# Generate and compile
if ! rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: FAIL (rumur could not generate the verifier)"
    exit 1
fi
if ! gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "$name: FAIL (verifier did not compile)"
    exit 1
fi

# Check
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | awk '{print $1}')

if [ $status -eq 124 ]; then
    echo "$name: FAIL (timed out after $limit s, undecided)"
    exit 1
fi
if grep -q 'No error found' "$out/$name.log" && [ $status -eq 0 ]; then
    result=pass
elif grep -q 'error(s) found' "$out/$name.log"; then
    result=$(sed -n '/error trace for the error/,$p' "$out/$name.log" \
             | sed -n '2,$p' | grep -m1 -v '^[[:space:]]*$' | sed -E 's/^[[:space:]]+//')
    if [ -z "$result" ]; then
        result=$(grep -m1 -E '^[[:space:]]*cover ".*" not hit' "$out/$name.log" | sed -E 's/^[[:space:]]+//')
    fi
    if [ -z "$result" ]; then
        result="error not parsed"
    fi
else
    echo "$name: FAIL (verifier ended with status $status and no verdict)"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$result" = pass ]; then
        echo "$name: pass ($states states, $seconds s)"
        exit 0
    fi
    echo "$name: FAIL ($result; $states states, $seconds s, trace in $out/$name.log)"
    exit 1
fi
if [ "$result" != pass ] && grep -qF "$expect" <<< "$result"; then
    echo "$name: pass, failed as expected ($result; $states states, $seconds s)"
    exit 0
fi
echo "$name: FAIL (expected \"$expect\", got \"$result\")"
exit 1
