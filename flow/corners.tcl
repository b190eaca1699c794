# Stage set-up at both corners

source [file join [file dirname [info script]] settings.tcl]

# Load the slow and the fast corner together, so that every repair from the clock tree on sees
# setup at SS and hold at FF. The SRAM views exist at the typical corner only and serve both.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

# read the previous stage
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 rather than at the platform's average of 51 ohm/um, because the
# trunks and leaves run on M5 and above (19 ohm/um).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_branch_layer_bottom-$signal_layer_top

# worst and total slack, setup and hold, over both corners
proc report_slack {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Repair hold with the clock paths derated to hold_clock_derate, then set the constraints' derates
# again. The derate makes the hold margin grow with the clock path that launch and capture do not
# share; setup keeps the constraints' derates.
proc repair_hold_derated {} {
  global hold_margin hold_clock_derate
  lassign $hold_clock_derate early late
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early -clock $early $kind
    set_timing_derate -late -clock $late $kind
  }
  report_worst_slack -min
  report_tns -min
  repair_timing -hold -hold_margin $hold_margin -verbose
  source [file join [file dirname [file normalize $::env(SDC_FILE)]] derates.sdc]
}
