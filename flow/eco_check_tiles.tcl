# Rule check of the ECO route in tiles: one of the processes that the route session starts. It
# reads the database that the session wrote and checks each tile in FLOW_CHECK_TILES (x0 y0 x1 y1
# in dbu, one a line), appending each tile's report to FLOW_CHECK_OUT.

read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set file [open $::env(FLOW_CHECK_TILES)]
set tiles [split [string trim [read $file]] "\n"]
close $file
set out [open $::env(FLOW_CHECK_OUT) w]
set scratch $::env(FLOW_CHECK_OUT).tile
set count 0
foreach area $tiles {
  if {[llength $area] != 4} {
    error "ECO check: unreadable tile '$area'"
  }
  drt::check_drc -box $area -output_file $scratch -marker_name eco_check
  odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_check]
  set channel [open $scratch]
  puts -nonewline $out [read $channel]
  close $channel
  incr count
}
puts $out "checked $count tiles"
close $out
file delete $scratch
