# Final database, DEF and GDS

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir

# fill the rows and connect every new cell to the supplies
filler_placement $filler_cells
check_placement
global_connect

# Drop special wires without shapes, because the GDS merge's DEF reader stops on an empty ROUTED
# statement. The mesh stage leaves one on each rail.
set empty_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    if {[llength [$wire getWires]] == 0} {
      odb::dbSWire_destroy $wire
      incr empty_wires
    }
  }
}
puts "Dropped $empty_wires empty special wires"

# Nets that the ECO stage added with an instance's name get a name of their own too.
source [file join [file dirname [info script]] net_names.tcl]
rename_instance_nets $block final
write_db $::env(FLOW_DB_OUT)

# Drop the notch's routing obstructions from the DEF only, because the GDS must hold drawn shapes
# and the database keeps them for later edits.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Left [llength $obstructions] routing obstructions out of the DEF"
write_def $final_dir/dms_home.def

# Count the layout technology's LEF paths from the DEF's folder, because klayout resolves them
# there and streams a GDS without vias, with only a warning, when they are wrong.
set lefs [concat [list $platform_dir/lef/asap7_tech_1x_201209.lef] \
  [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
  [list $platform_dir/lef/$bank_master.lef $platform_dir/lef/$fifo_master.lef]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $final_dir/dms_home.lyt \
  --lef-files {*}$lefs --reference-dir $final_dir >@ stdout 2>@ stderr

# Merge the cells' layouts into the GDS. The SRAM and register file views have no layout, so
# their cells stay empty.
set env(GDS_ALLOW_EMPTY) $allow_empty_gds
set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]]
exec klayout -zz -rd design_name=dms_home -rd in_def=$final_dir/dms_home.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$::env(FLOW_GDS) \
  -rd tech_file=$final_dir/dms_home.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $::env(FLOW_GDS)"
