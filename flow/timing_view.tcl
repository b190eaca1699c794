# Liberty view of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# read one corner only
source $platform_dir/liberty_suppressions.tcl
set libs [dict get [list SS $slow_libs FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB_IN)

# parasitics
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "No SPEF given: wires estimated from placement"
}

# Read the mode's constraints without their driving cells, because write_timing_model counts
# the clock port's driving cell into every arc and the chip drives the pins itself.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_ROOT)/constraints/dms_home_$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]

# The model carries the clock tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
set name dms_home_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name dms_home $::env(HANDOFF_DIR)/$name.lib
puts "Wrote $::env(HANDOFF_DIR)/$name.lib"
