# Constraints of one mode for chip integration

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(VIEW_MODE)

# read the slow corner and the layout
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB_IN)

# Time the tree with the layout's parasitics, because the port budgets are written against the
# registers' mean clock arrival and the file keeps the resulting numbers.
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/dms_home_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_DIR)/dms_home_$mode.sdc
puts "Wrote $::env(HANDOFF_DIR)/dms_home_$mode.sdc"
