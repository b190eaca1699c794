#!/bin/sh
# Build and run the clock controller pulse-sequence simulation.
#   tests/pulse/run.sh                         RTL, sweep with the tester rules kept (must pass)
#   tests/pulse/run.sh --netlist FILE.v        the controllers as they stand in a final netlist
#   tests/pulse/run.sh --db FILE.odb           the same, with the netlist written from the database
#   --faults                                   also run the two fault modes, and on a netlist a broken
#                                              copy of it, each of which must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
faults=0
netlist=""
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --faults) faults=1 ;;
    --netlist) netlist=$(realpath -m "${2:?--netlist needs a file}"); shift ;;
    --db) database=$(realpath -m "${2:?--db needs a file}"); shift ;;
    *) echo "pulse: unknown argument $1"; echo "PULSE FAIL"; exit 1 ;;
  esac
  shift
done
build="$root/build/pulse"
if [ -n "$netlist" ] || [ -n "$database" ]; then
  build="$root/build/pulse/netlist"
fi
mkdir -p "$build"
cd "$root"

# Write the netlist from the final database
if [ -n "$database" ]; then
  netlist="$build/dms_home.v"
  echo "pulse: writing the netlist of $database"
  PULSE_DB="$database" PULSE_NETLIST="$netlist" \
    openroad -exit -no_init -threads 2 -log "$build/write_netlist.log" tests/pulse/write_netlist.tcl > /dev/null 2>&1
  if ! grep -q "^pulse: netlist written" "$build/write_netlist.log"; then
    grep "ERROR" "$build/write_netlist.log"
    echo "PULSE FAIL (netlist from $database)"
    exit 1
  fi
fi

# Extract the controllers and their clock tree paths from the netlist
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "pulse: no netlist at $netlist"
    echo "PULSE FAIL"
    exit 1
  fi
  echo "pulse: extracting the clock controllers of $netlist"
  "${PYTHON_EXE:-python3}" tests/pulse/clock_cone.py "$netlist" "$build/clock_cone.v" \
    --fault-output "$build/clock_cone_fault.v" --models "$cells"/asap7sc7p5t_*.v \
    > "$build/clock_cone.log" 2>&1
  cat "$build/clock_cone.log"
  if ! grep -q "^CLOCK CONE PASS" "$build/clock_cone.log"; then
    echo "PULSE FAIL (extraction)"
    exit 1
  fi
  kit="$kit $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  kit="$kit $cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  design="tests/pulse/pulse_dut_netlist.sv $build/clock_cone.v"
else
  design="tests/pulse/pulse_dut.sv rtl/dms_clock_gate.sv rtl/dms_clock_or.sv rtl/dms_clock_mux.sv rtl/dms_occ.sv"
  design="$design rtl/dms_reset_sync.sv"
fi

# Compile one simulation with the kit's cell models
compile_sim() {
  name=$1
  shift
  echo "pulse: compiling $name into $build"
  iverilog -g2012 -o "$build/$name.vvp" -s pulse_tb "$@" $kit \
    tests/pulse/pulse_monitor.sv tests/pulse/pulse_tb.sv > "$build/compile_$name.log" 2>&1
  status=$?
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile_$name.log"
  return $status
}

if ! compile_sim pulse $design; then
  echo "PULSE FAIL (compile)"
  exit 1
fi

# Run one mode and return its verdict
run_mode() {
  simulation=$1
  mode=$2
  log="$build/run_${3:-$mode}.log"
  echo "pulse: running $simulation in fault mode $mode"
  rm -f "$log.code"
  { vvp -n "$build/$simulation.vvp" "+fault=$mode" 2>&1; echo $? > "$log.code"; } | tee "$log" | grep -v "^VCD"
  code=$(cat "$log.code" 2>/dev/null || echo 1)
  last=$(grep -E "^PULSE (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "PULSE PASS" ]; then
    return 0
  fi
  return 1
}

if ! run_mode pulse none; then
  echo "pulse: the sweep failed"
  echo "PULSE FAIL"
  exit 1
fi

if [ $faults -eq 1 ]; then
  for mode in rule count; do
    if run_mode pulse "$mode"; then
      echo "pulse: fault mode $mode passed, so the check is blind to it"
      echo "PULSE FAIL"
      exit 1
    fi
    echo "pulse: fault mode $mode failed as it must"
  done
fi

# Break the netlist: the capture flop of u_occ_cclk takes the launch flop's input, so
# the fast gate closes after one pulse.
if [ $faults -eq 1 ] && [ -n "$netlist" ]; then
  if ! compile_sim pulse_broken tests/pulse/pulse_dut_netlist.sv "$build/clock_cone_fault.v"; then
    echo "PULSE FAIL (compile)"
    exit 1
  fi
  if run_mode pulse_broken none broken; then
    echo "pulse: the broken netlist passed, so the check is blind to it"
    echo "PULSE FAIL"
    exit 1
  fi
  echo "pulse: the broken netlist failed as it must"
fi
echo "PULSE PASS"
exit 0
