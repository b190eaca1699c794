# Floorplan

source [file join [file dirname [info script]] open.tcl]

# Remove the buffers that mapping put in, because the placer's timing repair and the repair
# stage buffer the placed nets again.
remove_buffers

# measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set scan_cell [[ord::get_db] findMaster [format $scan_master_format $drive $vt]]
    set scan_area [expr {[$scan_cell getWidth] * [$scan_cell getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
puts [format "Netlist: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Report the starting utilisation in the fixed outline. The notch takes the upper-right corner
# of the bounding box, and the L holds the rest.
set side $die_side
set notch [expr {$side - $notch_size}]
set l_area [expr {$side * $side - $notch_size * $notch_size}]
set start [expr {($cell_area + $scan_growth + $macro_area) / $l_area}]
puts [format "Die %.2f x %.2f um, notch from (%.2f, %.2f), L area %.0f um2" \
  $side $side $notch $notch $l_area]
puts [format "Starting utilisation %.1f%% of the L (target %.0f%%)" [expr {100 * $start}] \
  [expr {100 * $core_utilisation}]]

# Keep the side wide enough for the bank row: four facing pairs, three gaps and the pin gap.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_row_width [expr {4 * $pair_width + 2 * $bank_pair_gap + 24.0}]
set bank_column_height [expr {5 * $bank_height + 4 * $bank_pair_gap + 8.0}]
if {$side < max($bank_row_width, $bank_column_height)} {
  error "The outline of $side um is too small for the bank row or column"
}

# Place die, core and rows. The core leaves one row free at the bottom and top edges, so the
# rails there lie inside the die and keep their vias.
set row_height [expr {[[[ord::get_db] findMaster $tap_master] getHeight] / double($dbu)}]
initialize_floorplan -die_area "0 0 $side $side" \
  -core_area "0 $row_height $side [expr {$side - $row_height}]" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# cut the rows at the notch
set notch_x [expr {round($notch * $dbu)}]
set notch_y [expr {round($notch * $dbu)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < $notch_y} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($notch_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $count $spacing
}

# Block the notch for cells and wires. The wiring blockage stands clear of the notch edges by
# a rail's half width, so the rails on those edges keep their full length.
set die_x [expr {round($side * $dbu)}]
set die_y [expr {round($side * $dbu)}]
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y
set clearance [expr {round($notch_clearance * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $clearance}] \
      [expr {$notch_y + $clearance}] $die_x $die_y
  }
}

# insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

write_db $::env(FLOW_DB_OUT)
