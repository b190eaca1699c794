#!/bin/sh
# Build the testbench at a window size and ordering rule, and run its throughput streams.
#   tests/throughput/run.sh ENTRIES ORDER     ORDER 0 waits for the whole older cycle, 1 per address
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
entries=${1:-36}
order=${2:-1}
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
build="$root/build/throughput/entries${entries}_order${order}"
mkdir -p "$build/rtl"
cd "$root"

# Copy the RTL with this run's window size
echo "throughput: $entries entries, order $order, building in $build"
cp rtl/*.sv "$build/rtl/"
sed -i "s/parameter int WINDOW_ENTRIES = [0-9]*/parameter int WINDOW_ENTRIES = $entries/" "$build/rtl/dms_home.sv"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$build/rtl/#g") || {
  echo "THROUGHPUT FAIL (design.json unreadable)"
  exit 1
}
define=""
if [ "$order" = 0 ]; then
  define="-DDMS_WHOLE_CYCLE_ORDER"
fi

# Build the bench with the occupancy monitor bound into the window
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN $define -O0 \
  --Mdir "$build/obj" --top-module dms_home_tb -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v tests/scan/sequential_cells.v \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $sources model/dms_model.sv tb/dms_home_tb.sv \
  tests/throughput/window_monitor.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "THROUGHPUT FAIL (build)"
  exit 1
}

# Run the streams and show the figures
echo "throughput: running test=throughput"
"$build/obj/bench" +test=throughput +window_entries="$entries" +period_ns=0.952 > "$build/run.log" 2>&1
grep -E "^(FIGURE|MONITOR)" "$build/run.log"
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "THROUGHPUT FAIL (bench, see $build/run.log)"
  exit 1
fi
echo "THROUGHPUT PASS"
