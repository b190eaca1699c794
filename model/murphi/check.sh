#!/bin/sh
# Protocol model check
#
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must stop on.

set -eu

model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
here=$(dirname "$0")
mkdir -p "$build"

# set the constants of this run
cp "$here/$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
  if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
    echo "$name: no constant $constant in $model.m"
    exit 1
  fi
done

# generate and compile the verifier
echo "$name: $model $*"
rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# run it within the time limit
start=$(date +%s)
status=0
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  grep -A2 "error trace for the error" "$build/$name.log" || tail -5 "$build/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A2 "error trace for the error" "$build/$name.log" | grep -qF "$expect"; then
  echo "$name: fails as expected ($expect), $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $build/$name.log"
exit 1
