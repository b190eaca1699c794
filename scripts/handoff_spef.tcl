# Parasitics of one corner

set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
puts "handoff spef: extracting $corner from $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Give the vias the resistance per cut that sign-off extracts with, because the kit's technology
# LEF has none and the views must time the same nets as sign-off does.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# The kit's rules hold one RC model, which every corner takes.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef

# stop on a database without detailed wires, which writes no file
if {![file exists $spef] || [file size $spef] == 0} {
  puts "handoff spef: FAIL, no parasitics extracted for $corner"
  exit 1
}
puts [format "handoff spef: wrote %s (%.1f MB)" $spef [expr {[file size $spef] / 1e6}]]
