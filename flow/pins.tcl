# Pin placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Each edge runs from its first pin to its last: x, y of the start and of the end, and the
# side of the edge the pin shape lies on.
set edges [dict create \
  notch_vertical [list $notch [expr {$side - $pin_edge_margin}] $notch [expr {$notch + $pin_edge_margin}] west] \
  notch_horizontal [list [expr {$notch + $pin_edge_margin}] $notch [expr {$side - $pin_edge_margin}] $notch south] \
  bottom_gap [list [expr {$gap_left + $pin_edge_margin}] 0.0 [expr {$gap_right - $pin_edge_margin}] 0.0 north]]

# read the pin order
set edge_pins [dict create]
set edge_layers [dict create]
set edge ""
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^edge\s+(\S+)\s+(\S+)$} $line -> edge layer]} {
    dict set edge_layers $edge $layer
    continue
  }
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict lappend edge_pins $edge "$bus\[$bit\]"
    }
  } elseif {[regexp {^\S+$} $line]} {
    dict lappend edge_pins $edge $line
  } else {
    error "Unparsed line in $pin_order_file: $line"
  }
}
close $file

# place the pins of each edge on its layer's tracks
set placed 0
dict for {edge names} $edge_pins {
  lassign [dict get $edges $edge] x0 y0 x1 y1 inside
  set layer [[ord::get_db_tech] findLayer [dict get $edge_layers $edge]]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set length [expr {round($pin_length * $dbu)}]
  if {$y0 == $y1} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set span [expr {abs(($x1 - $x0) + ($y1 - $y0)) * $dbu}]
  set tracks [expr {int($span / $step / max(1, [llength $names] - 1))}]
  if {$tracks < $pin_track_step} {
    error "Edge $edge holds [llength $names] pins, fewer than $pin_track_step tracks apart"
  }
  set direction [expr {($x1 - $x0) + ($y1 - $y0) > 0 ? 1 : -1}]
  set index 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "Pin $name of $pin_order_file is not a port of the design"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set offset [expr {$direction * $index * $tracks * $step}]
    set bpin [odb::dbBPin_create $bterm]
    if {$y0 == $y1} {
      set start [expr {round($x0 * $dbu)}]
      set x [expr {$origin + (($start - $origin + $step - 1) / $step) * $step + $offset}]
      set y [expr {round($y0 * $dbu)}]
      if {$inside eq "north"} {
        odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] $y [expr {$x + $width / 2}] [expr {$y + $length}]
      } else {
        odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] [expr {$y - $length}] [expr {$x + $width / 2}] $y
      }
    } else {
      set start [expr {round($y0 * $dbu)}]
      set y [expr {$origin + (($start - $origin) / $step) * $step + $offset}]
      set x [expr {round($x0 * $dbu)}]
      odb::dbBox_create $bpin $layer [expr {$x - $length}] [expr {$y - $width / 2}] $x [expr {$y + $width / 2}]
    }
    $bpin setPlacementStatus FIRM
    incr index
    incr placed
  }
  puts [format "Edge %s: %d pins on %s, %d tracks apart" $edge [llength $names] [$layer getName] $tracks]
}

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "Port [$bterm getName] is missing from $pin_order_file"
  }
}
puts "Placed $placed pins"

write_db $::env(FLOW_DB_OUT)
