#!/bin/sh
# Build and run the clock controller pulse-sequence simulation.
#   tests/pulse/run.sh            sweep with the tester rules kept (must pass)
#   tests/pulse/run.sh --faults   also run the two fault modes, each of which must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/pulse"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
cd "$root"

# Compile with the kit models of the clock gate and OR cells
echo "pulse: compiling into $build"
iverilog -g2012 -o "$build/pulse.vvp" -s pulse_tb \
  rtl/dms_clock_gate.sv rtl/dms_clock_or.sv rtl/dms_clock_mux.sv rtl/dms_occ.sv rtl/dms_reset_sync.sv \
  tests/pulse/pulse_monitor.sv tests/pulse/pulse_tb.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
if [ $status -ne 0 ]; then
  echo "PULSE FAIL (compile)"
  exit 1
fi

# Run one mode and return its verdict
run_mode() {
  mode=$1
  log="$build/run_$mode.log"
  echo "pulse: running fault mode $mode"
  vvp -n "$build/pulse.vvp" "+fault=$mode" > "$log" 2>&1
  code=$?
  grep -v "^VCD" "$log"
  last=$(grep -E "^PULSE (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "PULSE PASS" ]; then
    return 0
  fi
  return 1
}

if ! run_mode none; then
  echo "pulse: the sweep failed"
  exit 1
fi

if [ "${1:-}" = "--faults" ]; then
  for mode in rule count; do
    if run_mode "$mode"; then
      echo "pulse: fault mode $mode passed, so the check is blind to it"
      exit 1
    fi
    echo "pulse: fault mode $mode failed as it must"
  done
fi
exit 0
