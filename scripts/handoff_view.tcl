# Liberty view of one mode at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name dms_home_${mode}_[string tolower $corner]

# read the cells of this corner only
source $platform_dir/liberty_suppressions.tcl
set libs [dict get [list SS $slow_libs TT [string map {_SS_ _TT_} $slow_libs] FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
puts "handoff view: $corner cells, $::env(HANDOFF_SPEF)"

# Read the hand-off constraints of the mode without their driving cells, because the model
# would carry the driver's delay in every input arc and the chip drives the pins itself.
set file [open $::env(HANDOFF_SDC)]
set kept {}
set dropped 0
set command ""
while {[gets $file line] >= 0} {
  append command $line \n
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {[string match "set_driving_cell *" $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
close $file
if {$dropped == 0} {
  puts "handoff view: FAIL, $::env(HANDOFF_SDC) has no set_driving_cell to leave out"
  exit 1
}
set view_sdc $::env(HANDOFF_VIEW_DIR)/$name.sdc
set file [open $view_sdc w]
puts -nonewline $file $kept
close $file
read_sdc $view_sdc
puts "handoff view: read $view_sdc, $dropped driving cells left out"

# time the tree as built
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $name -cell_name dms_home $::env(HANDOFF_LIB).raw
set file [open $::env(HANDOFF_LIB).raw]
set text [read $file]
close $file
file delete $::env(HANDOFF_LIB).raw
set file [open $::env(HANDOFF_LIB) w]
puts $file "/* Timing model of dms_home in mode $mode at $corner, written by make handoff (scripts/handoff_view.tcl) */"
puts -nonewline $file $text
close $file
puts [format "handoff view: wrote %s (%.2f MB)" $::env(HANDOFF_LIB) [expr {[file size $::env(HANDOFF_LIB)] / 1e6}]]
