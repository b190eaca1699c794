#!/bin/sh
# Scan shift simulation through every chain
#   scripts/scan_shift.sh [--fault] [DATABASE]   default build/flow/db/3_detail_place.odb
# The netlist is written from the database and simulated with Verilator in shift mode; each
# chain's length and inversion come from a trace of the database. --fault also simulates a
# copy of the netlist in which two scan inputs of chain 0 are swapped, which must fail (it
# fails chain 0, whose output then matches a chain five flops short).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
database=$(realpath -m "${1:-$root/build/flow/db/3_detail_place.odb}")
build=$(realpath -m "${SCAN_BUILD:-$root/build/scan}")
stitch_log=$(realpath -m "${SCAN_STITCH_LOG:-$root/build/flow/logs/3_scan_stitch.log}")
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
threads=4
mkdir -p "$build"
cd "$root"

# Write the netlist and trace the chains
echo "scan shift: tracing the chains of $database"
CHECK_DB="$database" SCAN_BUILD="$build" SCAN_STITCH_LOG="$stitch_log" \
  openroad -exit -no_init -threads $threads -log "$build/chains.log" scripts/scan_chains.tcl > /dev/null 2>&1
grep "^scan chains\|^SCAN CHAINS\|ERROR" "$build/chains.log"
if ! grep -q "^SCAN CHAINS PASS" "$build/chains.log"; then
  echo "SCAN SHIFT FAIL (chain trace)"
  exit 1
fi

# Build one simulation. The kit models exist for RVT only, so every cell is simulated as
# its RVT twin, which has the same function. The sequential cells come from
# tests/scan/sequential_cells.v, because Verilator races the kit's UDP flops.
build_sim() {
  name=$1
  netlist=$2
  folder="$build/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$folder/dms_home.v"
  echo "scan shift: compiling $name into $folder"
  start=$(date +%s)
  verilator --binary --timing -j $threads -CFLAGS -O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINMISSING --top-module scan_shift_tb --Mdir "$folder/obj" \
    "$cells"/asap7sc7p5t_AO_*.v "$cells"/asap7sc7p5t_INVBUF_*.v "$cells"/asap7sc7p5t_OA_*.v \
    "$cells"/asap7sc7p5t_SIMPLE_*.v "$cells/empty.v" tests/scan/sequential_cells.v \
    tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v \
    "$folder/dms_home.v" tests/scan/scan_shift_tb.sv > "$folder/compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$folder/obj/Vscan_shift_tb" ]; then
    grep "%Error" "$folder/compile.log" | head -20
    echo "scan shift: compiling $name failed, see $folder/compile.log"
    return 1
  fi
  echo "scan shift: compiled $name in $(( $(date +%s) - start )) s"
}

# Run one simulation and return its verdict
run_sim() {
  name=$1
  log="$build/$name/run.log"
  echo "scan shift: simulating $name"
  start=$(date +%s)
  timeout 3600 "$build/$name/obj/Vscan_shift_tb" "+chains=$build/chains.txt" > "$log" 2>&1
  code=$?
  grep -v "^- \|^ *$" "$log"
  echo "scan shift: simulated $name in $(( $(date +%s) - start )) s"
  last=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$log" | tail -n 1 | cut -d: -f1)
  if [ $code -eq 0 ] && [ "$last" = "SCAN SHIFT PASS" ]; then
    return 0
  fi
  return 1
}

if ! build_sim netlist "$build/dms_home.v"; then
  echo "SCAN SHIFT FAIL (compile)"
  exit 1
fi
if ! run_sim netlist; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Swap the scan inputs of two flops of chain 0 in a copy of the netlist
if [ $fault -eq 1 ]; then
  if [ ! -s "$build/swap.txt" ]; then
    echo "SCAN SHIFT FAIL (no scan inputs to swap in $build/swap.txt)"
    exit 1
  fi
  read -r first second < "$build/swap.txt"
  echo "scan shift: swapping the scan inputs $first and $second of chain 0"
  awk -v first="$first" -v second="$second" '
    index($0, ".SI(" first ")") { sub("[.]SI[(]" first "[)]", ".SI(" second ")"); swapped_first++; print; next }
    index($0, ".SI(" second ")") { sub("[.]SI[(]" second "[)]", ".SI(" first ")"); swapped_second++; print; next }
    { print }
    END { exit !(swapped_first == 1 && swapped_second == 1) }' "$build/dms_home.v" > "$build/dms_home_swapped.v"
  if [ $? -ne 0 ]; then
    echo "SCAN SHIFT FAIL (cannot swap $first and $second in the netlist)"
    exit 1
  fi
  if ! build_sim swapped "$build/dms_home_swapped.v"; then
    echo "SCAN SHIFT FAIL (compile of the swapped netlist)"
    exit 1
  fi
  if run_sim swapped; then
    echo "SCAN SHIFT FAIL: the swapped netlist passed, so the check is blind"
    exit 1
  fi
  echo "scan shift: the swapped netlist failed as it must"
fi
echo "SCAN SHIFT PASS"
exit 0
