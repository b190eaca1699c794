# Abstract and netlists for chip integration

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set handoff_dir $::env(HANDOFF_DIR)

# netlists with and without supply pins
write_verilog $handoff_dir/dms_home.v
write_verilog -include_pwr_gnd $handoff_dir/dms_home_power.v

# Drop the notch's routing obstructions before the abstract is written, because the notch
# belongs to the link controller and must stay open to its wiring. The database is not saved.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Left [llength $obstructions] routing obstructions out of the abstract"

write_abstract_lef $handoff_dir/dms_home.lef
puts "Wrote $handoff_dir/dms_home.lef"
