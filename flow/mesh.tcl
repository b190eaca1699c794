# Top mesh reinforcement

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Add straps on M8 and M9 between the grid's own, so that each rail has mesh_straps straps in every
# mesh pitch. M8 and M9 carry no signals, so every routed wire stays in place. The new M8 straps
# meet M9 only, because a stack down to M5 would block M6 and M7 tracks under them.
set via ""
foreach candidate [$block getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M8" && [[$candidate getTopLayer] getName] eq "M9"} {
    set via $candidate
  }
}
if {$via eq ""} {
  error "The grid holds no via between M8 and M9"
}
set half [expr {$mesh_width / 2.0}]
set step [expr {$mesh_pitch / (2.0 * $mesh_straps)}]

# find the grid's own straps of one layer, as centre, low end, high end
proc grid_straps {nets layer} {
  set found {}
  foreach net $nets {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$layer eq "M9"} {
          lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        } else {
          lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# A new strap spans only what the grid straps on both sides of it span, so that straps near the
# notch stop where the grid's own do.
proc span_between {straps centre} {
  set low -1
  set high -1
  foreach strap $straps {
    if {[lindex $strap 0] < $centre} {
      set low [lindex $strap 1]
      set high [lindex $strap 2]
    } else {
      if {$low < 0} {
        return [lrange $strap 1 2]
      }
      return [list [expr {max($low, [lindex $strap 1])}] [expr {min($high, [lindex $strap 2])}]]
    }
  }
  return [list $low $high]
}

set rails [list [$block findNet VSS] [$block findNet VDD]]
set m9_grid [grid_straps $rails M9]
set m8_grid [grid_straps $rails M8]
set core [$block getCoreArea]
set reach [expr {round($half * $dbu)}]
foreach net $rails {
  set wire [odb::dbSWire_create $net ROUTED]
  set port [lindex [$net getBTerms] 0]

  # new M9 straps, each also a pin of the rail
  set m9_straps {}
  foreach strap [grid_straps [list $net] M9] {
    lappend m9_straps [concat $strap old]
    for {set k 1} {$k < $mesh_straps} {incr k} {
      set centre [expr {[lindex $strap 0] + round(2 * $k * $step * $dbu)}]
      if {$centre + $reach > [$core xMax]} continue
      lassign [span_between $m9_grid $centre] low high
      odb::dbSBox_create $wire [$tech findLayer M9] [expr {$centre - $reach}] $low \
        [expr {$centre + $reach}] $high STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$centre - $reach}] $low [expr {$centre + $reach}] $high
      $pin setPlacementStatus FIRM
      lappend m9_straps [list $centre $low $high new]
    }
  }

  # new M8 straps
  set m8_straps {}
  foreach strap [grid_straps [list $net] M8] {
    lappend m8_straps [concat $strap old]
    for {set k 1} {$k < $mesh_straps} {incr k} {
      set centre [expr {[lindex $strap 0] + round(2 * $k * $step * $dbu)}]
      if {$centre + $reach > [$core yMax]} continue
      lassign [span_between $m8_grid $centre] low high
      odb::dbSBox_create $wire [$tech findLayer M8] $low [expr {$centre - $reach}] \
        $high [expr {$centre + $reach}] STRIPE
      lappend m8_straps [list $centre $low $high new]
    }
  }

  # join M8 and M9 wherever one of the two straps is new and both cover the whole via
  set vias 0
  foreach m9 $m9_straps {
    lassign $m9 x y0 y1 age9
    foreach m8 $m8_straps {
      lassign $m8 y x0 x1 age8
      if {$age9 eq "old" && $age8 eq "old"} continue
      if {$y - $reach < $y0 || $y + $reach > $y1 || $x - $reach < $x0 || $x + $reach > $x1} continue
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr vias
    }
  }
  puts "Mesh: [$net getName] has [llength $m9_straps] M9 and [llength $m8_straps] M8 straps, $vias new vias"
}

# Cut the via arrays of the M5 to M8 stacks to stack_rows rows, and their M6 fill shapes to the
# same height. pdngen fills the whole M8 strap width, which leaves M6 pads 1.5 um tall, and M6
# shapes may be at most 0.64 um tall (M6.W.2).
proc shorter_via {block via rows} {
  set params [$via getViaParams]
  $params setNumCutRows $rows
  set shorter [odb::dbVia_create $block "[$via getName]_rows$rows"]
  $shorter setViaParams $params
  return $shorter
}
set shorter [dict create]
foreach net $rails {
  set replaced 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      if {[[$via getBottomLayer] getName] ni {M5 M6} || [[$via getViaParams] getNumCutRows] <= $stack_rows} continue
      if {![dict exists $shorter [$via getName]]} {
        dict set shorter [$via getName] [shorter_via $block $via $stack_rows]
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire [dict get $shorter [$via getName]] $x $y $type
      incr replaced
    }
  }
  puts "Mesh: [$net getName] has $replaced stack vias cut to $stack_rows rows"
}

# the M6 pads of the shorter vias, as half their height
set pad_half 0
dict for {name via} $shorter {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      set pad_half [expr {max($pad_half, -[$box yMin], [$box yMax])}]
    }
  }
}
set limit [expr {round(0.64 * $dbu)}]
foreach net $rails {
  set cut 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box yMax] - [$box yMin] <= $limit} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire [$tech findLayer M6] $x0 [expr {$centre - $pad_half}] $x1 \
        [expr {$centre + $pad_half}] $type
      incr cut
    }
  }
  puts "Mesh: [$net getName] has $cut M6 fill shapes cut to [expr {2.0 * $pad_half / $dbu}] um"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_DB_OUT)
