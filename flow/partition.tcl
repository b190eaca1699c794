# Buffer trees split by location

# Add a buffer centred on x, y and the net that it drives.
proc place_buffer {master name input_net x y {type SIGNAL}} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc instance_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Halve sinks by count across x or y, whichever leaves the two halves the smaller outlines, so
# that the parts stay compact. Halving across the longer side gave parts that reached into both
# arms of the L, up to 66 by 96 um.
proc spread {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc halve {sinks} {
  set middle [expr {[llength $sinks] / 2}]
  set best {}
  foreach index {1 2} {
    set sorted [lsort -real -index $index $sinks]
    set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
    set size [expr {[spread [lindex $halves 0]] + [spread [lindex $halves 1]]}]
    if {![llength $best] || $size < [lindex $best 0]} {
      set best [list $size $halves]
    }
  }
  return [lindex $best 1]
}
proc quarter {sinks} {
  set parts {}
  foreach half [halve $sinks] {
    lappend parts {*}[halve $half]
  }
  return $parts
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
