#!/bin/sh
# Reset outcome checks against a short proof and a planted fault
#   tests/resets/run.sh      test=resets passes, and fails with proof_distance 1 and on the patched window
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/resets"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
cd "$root"

# Build the bench from a tree
build_bench() {
  tree=$1
  folder=$2
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("'"$tree"'/design.json"))["files"]))' |
    sed "s#rtl/#$tree/rtl/#g")
  echo "resets: building the bench from $tree"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -O0 \
    --Mdir "$folder" --top-module dms_home_tb -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$tree/tb/macros/fakeram_256x64.v" "$tree/tb/macros/fakeregfile_64x64.v" "$tree/tests/scan/sequential_cells.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $sources "$tree/model/dms_model.sv" "$tree/tb/dms_home_tb.sv" \
    > "$folder.log" 2>&1 || {
    tail -20 "$folder.log"
    echo "RESETS FAIL (build from $tree)"
    exit 1
  }
}

# Run test=resets and give its verdict
run_resets() {
  name=$1
  shift
  echo "resets: running $name"
  "$@" +test=resets +period_ns=0.952 > "$build/$name.log" 2>&1
  grep -E "^ERROR" "$build/$name.log" | head -8
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$name.log" | tail -n 1)
  echo "resets: $name: ${verdict:-no verdict}"
}

# The design as it is must pass
build_bench "$root" "$build/design"
run_resets design "$build/design/bench"
if [ "$verdict" != "BENCH PASS" ]; then
  echo "RESETS FAIL (test=resets fails on the design)"
  exit 1
fi

# A reply of cycle m does not prove the kept writes of cycle m - 1
run_resets proof_distance_1 "$build/design/bench" +proof_distance=1
if [ "$verdict" = "BENCH PASS" ] || ! grep -q "^ERROR bench.*proves the kept write of cycle" "$build/proof_distance_1.log"; then
  echo "RESETS FAIL (the check passed with a proof of cycle m - 1, so it is blind)"
  exit 1
fi

# A write of cycle n + 1 that does not wait for the write of cycle n to its address
echo "resets: copying the tree and applying tests/resets/write_overtakes.patch"
rm -rf "$build/fault_tree"
mkdir -p "$build/fault_tree"
git ls-files -z | xargs -0 cp --parents -t "$build/fault_tree"
patch -s -d "$build/fault_tree" -p1 < tests/resets/write_overtakes.patch || {
  echo "RESETS FAIL (the patch does not apply)"
  exit 1
}
build_bench "$build/fault_tree" "$build/fault"
run_resets write_overtakes "$build/fault/bench"
if [ "$verdict" = "BENCH PASS" ] || ! grep -q "^ERROR bench.*finding T1.*proves the kept write of cycle" "$build/write_overtakes.log"; then
  echo "RESETS FAIL (the T1 check passed on the patched window, so it is blind)"
  exit 1
fi
echo "RESETS PASS"
