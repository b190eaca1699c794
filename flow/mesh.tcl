# Top mesh reinforcement

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] geometry.tcl]
set notch [expr {round($notch * $dbu)}]

# Add straps on M8 and M9 between the grid's own, so that each rail has mesh_straps straps in every
# mesh pitch. M8 and M9 carry no signals, so every routed wire stays in place. The grid stage
# already lays every M8 strap with its stacks, so on its databases only the M9 straps are new.
set via ""
foreach candidate [$block getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M8" && [[$candidate getTopLayer] getName] eq "M9"} {
    set via $candidate
  }
}
if {$via eq ""} {
  error "The grid holds no via between M8 and M9"
}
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

# A new strap that lies wholly below or left of the notch spans what the longest grid strap spans.
# One that reaches over the notch's range stops where the shortest grid strap does, below the notch.
proc strap_span {straps centre reach notch} {
  set inside [expr {$centre + $reach <= $notch}]
  set low -1
  set high -1
  foreach strap $straps {
    lassign $strap other other_low other_high
    if {($other + $reach <= $notch) != $inside} continue
    if {$low < 0} {
      set low $other_low
      set high $other_high
    } elseif {$inside} {
      set low [expr {min($low, $other_low)}]
      set high [expr {max($high, $other_high)}]
    } else {
      set low [expr {max($low, $other_low)}]
      set high [expr {min($high, $other_high)}]
    }
  }
  if {$low < 0} {
    error "No grid strap lies on the same side of the notch as the mesh strap at $centre"
  }
  return [list $low $high]
}

set rails [list [$block findNet VSS] [$block findNet VDD]]
set m9_grid [grid_straps $rails M9]
set m8_grid [grid_straps $rails M8]
set core [$block getCoreArea]
set new_m8 [dict create]
set reach [expr {round($mesh_width / 2.0 * $dbu)}]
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
      lassign [strap_span $m9_grid $centre $reach $notch] low high
      odb::dbSBox_create $wire [$tech findLayer M9] [expr {$centre - $reach}] $low \
        [expr {$centre + $reach}] $high STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$centre - $reach}] $low [expr {$centre + $reach}] $high
      $pin setPlacementStatus FIRM
      lappend m9_straps [list $centre $low $high new]
    }
  }

  # new M8 straps, where the grid stage laid none
  set m8_straps {}
  set own_m8 [grid_straps [list $net] M8]
  foreach strap $own_m8 {
    lappend m8_straps [concat $strap old]
    for {set k 1} {$k < $mesh_straps} {incr k} {
      set centre [expr {[lindex $strap 0] + round(2 * $k * $step * $dbu)}]
      if {$centre + $reach > [$core yMax]} continue
      set taken 0
      foreach other $own_m8 {
        if {abs([lindex $other 0] - $centre) < 2 * $reach} {
          set taken 1
        }
      }
      if {$taken} continue
      lassign [strap_span $m8_grid $centre $reach $notch] low high
      odb::dbSBox_create $wire [$tech findLayer M8] $low [expr {$centre - $reach}] \
        $high [expr {$centre + $reach}] STRIPE
      lappend m8_straps [list $centre $low $high new]
      dict lappend new_m8 [$net getName] [list $centre $low $high]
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

# Give every V7 cut of the stacks v7_enclosure of M7 at both ends of the array, with as many cut
# rows as then fit in the via's height. pdngen fills the M8 strap's 1.6 um with 21 rows 78 nm
# apart and no M7 beyond the end cuts, and run R2 had 208 V7.M7.EN.1 markers there. The M7 pad
# keeps its width of one cut, because routing has already placed M7 wires beside it; widened to
# 54 nm in run R3, it stood 25 nm from them (M7.S.1).
proc enclosed_via {block via enclosure} {
  set params [$via getViaParams]
  if {[$params getYBottomEnclosure] >= $enclosure} {
    return $via
  }
  set name "[$via getName]_enclosed"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set rows [$params getNumCutRows]
  set cut [$params getYCutSize]
  set space [$params getYCutSpacing]
  set height [expr {$rows * $cut + ($rows - 1) * $space + 2 * [$params getYBottomEnclosure]}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  set end [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setNumCutRows $rows
  $params setYBottomEnclosure $end
  $params setYTopEnclosure [expr {max([$params getYTopEnclosure], $end)}]
  set made [odb::dbVia_create $block $name]
  $made setViaParams $params
  return $made
}
set enclosed [dict create]
foreach net $rails {
  set replaced 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams] || [[$via getBottomLayer] getName] ne "M7"} continue
      set made [enclosed_via $block $via $v7_enclosure]
      if {$made eq $via} continue
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $made $x $y $type
      incr replaced
    }
  }
  puts "Mesh: [$net getName] has $replaced V7 arrays with $v7_enclosure dbu of M7 beyond the end cuts"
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

# Join the new M8 straps to the M5 straps below them with stacks like the grid's own, wherever M6
# and M7 are free of signal wires, vias and pins by the layer's stack_clearance. Without them the
# M5 straps carry each rail 20 um from one stack to the next, and at the notch's lower edge, where
# the last grid M8 strap lies 20 um below the notch, they end in open stubs under the port logic.
# A stack may slide along its M8 strap and drop to fewer cut rows, because long M6 wires cross
# most sites on routed databases.
set stack_layers {M6 M7}
set stack_bottoms {M5 M6 M7}

# one via of each stack layer, from a stack of the grid
set stack_vias [dict create]
foreach wire [[lindex $rails 0] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![[$box getBlockVia] hasParams]} continue
    set bottom [[[$box getBlockVia] getBottomLayer] getName]
    if {$bottom in $stack_bottoms && ![dict exists $stack_vias $bottom]} {
      dict set stack_vias $bottom [$box getBlockVia]
    }
  }
}
if {[dict size $stack_vias] != [llength $stack_bottoms]} {
  error "The grid holds no stack from M5 to M8"
}

# stacks of each height, as their vias, the M6 shape over both M6 via pads, and the extent on
# each checked layer around the centre
proc via_rows {block via rows} {
  set name "[regsub {_rows[0-9]+$} [$via getName] {}]_rows$rows"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  if {[[$via getBottomLayer] getName] eq "M7"} {
    $params setYBottomEnclosure [expr {max([$params getYBottomEnclosure], $::v7_enclosure)}]
    $params setYTopEnclosure [expr {max([$params getYTopEnclosure], $::v7_enclosure)}]
  }
  set made [odb::dbVia_create $block $name]
  $made setViaParams $params
  return $made
}
proc merge_box {extent layer x0 y0 x1 y1} {
  if {[dict exists $extent $layer]} {
    lassign [dict get $extent $layer] a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  dict set extent $layer [list $x0 $y0 $x1 $y1]
  return $extent
}
set stacks {}
foreach rows $new_stack_rows {
  set vias [lmap bottom $stack_bottoms {via_rows $block [dict get $stack_vias $bottom] $rows}]
  set extent [dict create]
  foreach via $vias {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      set extent [merge_box $extent [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend stacks [list $rows $vias [dict get $extent M6] $extent]
}

# signal wires, vias and pins on M6 and M7, as layer and box
set obstacles {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $stack_layers} {
          lappend obstacles [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni $stack_layers && [[$via getTopLayer] getName] ni $stack_layers} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
        if {$layer in $stack_layers} {
          lappend obstacles [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $stack_layers} {
        lappend obstacles [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $stack_layers} {
    lappend obstacles [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The macros' obstructions end below M6, so the check leaves them out, and stops if that changes.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $stack_layers} {
        error "[$master getName] has an obstruction on [[$box getTechLayer] getName], which the stack check does not read"
      }
    }
  }
}
puts "Mesh: [llength $obstacles] signal and pin shapes on $stack_layers"

foreach net $rails {
  set name [$net getName]
  if {![dict exists $new_m8 $name]} {
    dict set new_m8 $name {}
  }

  # sites: the crossings of the rail's M5 straps with its new M8 straps
  set m5_straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set sites [dict create]
  foreach m8 [dict get $new_m8 $name] {
    lassign $m8 y x0 x1
    foreach m5 $m5_straps {
      lassign $m5 x y0 y1
      if {$x - $reach < $x0 || $x + $reach > $x1 || $y - $reach < $y0 || $y + $reach > $y1} continue
      dict set sites "$x $y" {}
    }
  }

  # the obstacles that lie near each site
  set near 200
  foreach obstacle $obstacles {
    lassign $obstacle layer x0 y0 x1 y1
    foreach m8 [dict get $new_m8 $name] {
      set y [lindex $m8 0]
      if {$y - $reach - $near >= $y1 || $y + $reach + $near <= $y0} continue
      foreach m5 $m5_straps {
        set x [lindex $m5 0]
        if {$x - $near >= $x1 || $x + $near <= $x0 || ![dict exists $sites "$x $y"]} continue
        dict lappend sites "$x $y" $obstacle
      }
    }
  }

  # the tallest stack nearest the strap's centre that keeps its clearances
  set wire [odb::dbSWire_create $net ROUTED]
  set placed [dict create]
  set left_out 0
  dict for {site nearby} $sites {
    lassign $site x y
    set found ""
    foreach stack $stacks {
      lassign $stack rows vias pad extent
      set room [expr {$reach - max(-[lindex $pad 1], [lindex $pad 3], -[lindex [dict get $extent M7] 1], [lindex [dict get $extent M7] 3])}]
      for {set shift 0} {$shift <= $room && $found eq ""} {incr shift $stack_step} {
        foreach offset [lsort -unique [list $shift [expr {-$shift}]]] {
          set free 1
          foreach obstacle $nearby {
            lassign $obstacle layer x0 y0 x1 y1
            lassign [dict get $extent $layer] a b c d
            set gap [expr {round([dict get $stack_clearance $layer] * $dbu)}]
            if {$x + $a - $gap < $x1 && $x + $c + $gap > $x0 && $y + $offset + $b - $gap < $y1 && $y + $offset + $d + $gap > $y0} {
              set free 0
              break
            }
          }
          if {$free} {
            set found [list $rows $vias $pad [expr {$y + $offset}]]
            break
          }
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      incr left_out
      continue
    }
    lassign $found rows vias pad y
    foreach via $vias {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
    lassign $pad a b c d
    odb::dbSBox_create $wire [$tech findLayer M6] [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] STRIPE
    dict incr placed $rows
  }
  set counts [join [lmap {rows count} $placed {string cat "$count of $rows rows"}] ", "]
  puts "Mesh: $name has new stacks from M5 to M8 ($counts), $left_out sites left out for signals"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_DB_OUT)
