# Stand-alone constraints of one mode

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# read the slow corner and the layout
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built, so that each port budget names the register
# clock pin nearest the mean arrival at SS, as sign-off reads it.
set ::clock_tree_built 1
read_sdc constraints/dms_home_$mode.sdc
puts "handoff sdc: read constraints/dms_home_$mode.sdc on the extracted layout"

# Write every constraint as a plain command, so that the file needs none of the procedures that
# the mode's SDC sources.
write_sdc -no_timestamp $sdc.raw
set file [open $sdc.raw]
set text [read $file]
close $file
file delete $sdc.raw
set file [open $sdc w]
puts $file "# Constraints of mode $mode, written by make handoff (scripts/handoff_sdc.tcl) from constraints/dms_home_$mode.sdc"
puts -nonewline $file $text
close $file

# refuse a file that still leans on the sign-off installation
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $text line]} {
  puts "handoff sdc: FAIL, $sdc still holds: $line"
  exit 1
}
puts "handoff sdc: wrote $sdc"
