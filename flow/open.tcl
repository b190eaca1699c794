# Stage set-up

source [file join [file dirname [info script]] settings.tcl]

# read the previous stage
source $platform_dir/liberty_suppressions.tcl
read_db $::env(FLOW_DB_IN)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constrain and estimate wires
if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
}
