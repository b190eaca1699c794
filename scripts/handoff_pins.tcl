# Pin table and pin order check

source [file join [file dirname [info script]] .. flow settings.tcl]
set order_file $::env(HANDOFF_PIN_ORDER)
set table $::env(HANDOFF_PIN_TABLE)

proc fail {message} {
  puts "handoff pins: FAIL, $message"
  exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow geometry.tcl]

# Each edge: the coordinate that its pins share, the span along it, and the direction in which
# the order file lists them.
set edges [dict create \
  notch_vertical [list x $notch $notch $side -1] \
  notch_horizontal [list y $notch $notch $side 1] \
  bottom_gap [list y 0.0 $gap_left $gap_right 1]]

# read the order file
set order {}
set edge ""
set file [open $order_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^edge\s+(\S+)\s+(\S+)$} $line -> edge layer]} {
    if {![dict exists $edges $edge]} {
      fail "unknown edge $edge in $order_file"
    }
    continue
  }
  if {$edge eq ""} {
    fail "pin $line stands before the first edge line of $order_file"
  }
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend order [list "$bus\[$bit\]" $edge $layer]
    }
  } elseif {[regexp {^\S+$} $line]} {
    lappend order [list $line $edge $layer]
  } else {
    fail "unparsed line in $order_file: $line"
  }
}
close $file
puts "handoff pins: [llength $order] pins in $order_file"

# Compare each pin with the placed design: one shape, on the edge and layer of the file, and
# further along the edge than the pin before it.
set rows {}
set errors {}
set listed {}
set previous {}
foreach entry $order {
  lassign $entry name edge layer
  if {[dict exists $listed $name]} {
    lappend errors "$name is listed twice"
    continue
  }
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend errors "$name is not a port of the design"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend errors "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set placed_layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [dict get $edges $edge] axis level from to direction
  if {$axis eq "x"} {
    set across [expr {[$box xMax] / double($dbu)}]
    set along $y
  } else {
    set across [expr {($edge eq "bottom_gap" ? [$box yMin] : [$box yMax]) / double($dbu)}]
    set along $x
  }
  if {$placed_layer ne $layer} {
    lappend errors "$name is on $placed_layer, the file gives $layer"
  }
  if {abs($across - $level) > 1e-6 || $along < $from || $along > $to} {
    lappend errors [format "%s at (%.3f, %.3f) is not on edge %s" $name $x $y $edge]
  }
  if {[llength $previous] && [lindex $previous 1] eq $edge && ($along - [lindex $previous 2]) * $direction <= 0} {
    lappend errors [format "%s at %.3f um does not follow %s at %.3f um along %s" $name $along \
      [lindex $previous 0] [lindex $previous 2] $edge]
  }
  set previous [list $name $edge $along]
  lappend rows [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower [$bterm getIoType]] $edge $placed_layer $x $y]
}

# every signal port needs a place in the file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend errors "port [$bterm getName] is missing from $order_file"
  }
}

if {[llength $errors]} {
  foreach error [lrange $errors 0 9] {
    puts "handoff pins: $error"
  }
  fail "[llength $errors] mismatches between $order_file and the placed design"
}

set file [open $table w]
puts $file "# Pins of dms_home in the order of the pin order file, written by make handoff (scripts/handoff_pins.tcl)"
puts $file "# x and y are the centre of the pin shape in um"
puts $file "pin,direction,edge,layer,x,y"
puts $file [join $rows \n]
close $file
puts "handoff pins: PASS, [llength $rows] pins on their edges, layers and places in order; wrote $table"
