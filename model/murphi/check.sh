#!/bin/bash
# Generate, compile and run one Murphi model configuration.
# usage: check.sh MODEL NAME EXPECT [sed expressions...]
#   EXPECT is "pass" (no error, finished in time) or the text of the error that must be found
set -u
model=$1; name=$2; expect=$3; shift 3
out=${MURPHI_BUILD:-build/bridge/murphi}
mkdir -p "$out"

echo "murphi $name: generate from $model"
[ $# -eq 0 ] && set -- -e ''
sed "$@" "$model" > "$out/$name.m" || exit 1
# Run a planted fault on one thread, so that the first error found is always
# the same. Two threads raced to different errors of the same fault.
threads=2
[ "$expect" = pass ] || threads=1
rumur --threads $threads --output "$out/$name.c" "$out/$name.m" || exit 1

echo "murphi $name: compile"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

echo "murphi $name: run, at most 300 s"
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]+[0-9]+ states, " "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "murphi $name: FAIL, did not finish in 300 s"
    exit 1
fi
if [ "$expect" = pass ]; then
    if grep -q "No error found" "$out/$name.log" && [ $status -eq 0 ]; then
        echo "murphi $name: pass, $states ($seconds s)"
        exit 0
    fi
    echo "murphi $name: FAIL, see $out/$name.log"
    grep -m3 -E "failed|error|Error" "$out/$name.log"
    exit 1
fi
if grep -q -- "$expect" "$out/$name.log"; then
    echo "murphi $name: planted fault caught: $(grep -m1 -- "$expect" "$out/$name.log" | sed 's/^[[:space:]]*//')"
    exit 0
fi
echo "murphi $name: FAIL, planted fault not caught (expected \"$expect\")"
exit 1
