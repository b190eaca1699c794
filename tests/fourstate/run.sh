#!/bin/sh
# Build and run the four-state simulation of dms_home.
#   tests/fourstate/run.sh                resets applied (must pass)
#   tests/fourstate/run.sh --fault        also run without the resets, which must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fourstate"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
cd "$root"

# Take the RTL list from design.json
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "FOURSTATE FAIL (design.json unreadable)"
  exit 1
}

echo "fourstate: compiling into $build"
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb $sources tb/macros/*.v \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  tests/fourstate/fourstate_tb.sv > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL (compile)"
  exit 1
fi

# Run once and return the verdict
run_once() {
  name=$1
  shift
  log="$build/run_$name.log"
  echo "fourstate: running $name"
  vvp -n "$build/fourstate.vvp" "$@" > "$log" 2>&1
  code=$?
  cat "$log"
  last=$(grep -E "^FOURSTATE (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "FOURSTATE PASS" ]; then
    return 0
  fi
  return 1
}

if ! run_once reset; then
  exit 1
fi

if [ "${1:-}" = "--fault" ]; then
  if run_once skip_reset +skip_reset; then
    echo "fourstate: the run without resets passed, so the check is blind"
    exit 1
  fi
  echo "fourstate: the run without resets failed as it must"
fi
exit 0
