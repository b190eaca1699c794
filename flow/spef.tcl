# Parasitics of the final layout

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)

# The platform's rules hold one density model and no separate minimum or maximum RC, so one
# extraction serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# stop on a database without detailed wires, which extracts nothing and writes no file
if {![file exists $::env(FLOW_SPEF)]} {
  puts "Error: no parasitics extracted from $::env(FLOW_DB_IN)"
  exit 1
}
puts "Wrote $::env(FLOW_SPEF)"
