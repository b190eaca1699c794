# Macro placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Macro corners sit on the 2.16 um grid, where rows (0.27 um) and M4 tracks (0.048 um) meet,
# so the macro pins lie on tracks and the cut rows end cleanly.
set macro_grid 2.16
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Banks 0 to 7 stand in facing pairs along the bottom edge, two pairs each side of the pin gap.
# The even bank of a pair is mirrored, so both banks' pins face the channel between them.
set places [dict create]
set pair_step [expr {$pair_width + $bank_pair_gap}]
set bottom_pairs [list 0.0 $pair_step $gap_right [expr {$gap_right + $pair_step}]]
foreach x $bottom_pairs pair {0 1 2 3} {
  dict set places bank[expr {2 * $pair}] [list $x 0.0 MY]
  dict set places bank[expr {2 * $pair + 1}] [list [expr {$x + $bank_width + $bank_channel}] 0.0 R0]
}

# Banks 8 to 15 stand in facing pairs up the left edge, evenly spaced above the bottom row.
set column_gap [expr {($side - 5 * $bank_height) / 4}]
foreach pair {0 1 2 3} {
  set y [snap [expr {$bank_height + $column_gap + $pair * ($bank_height + $column_gap)}] $macro_grid]
  dict set places bank[expr {8 + 2 * $pair}] [list 0.0 $y MY]
  dict set places bank[expr {9 + 2 * $pair}] [list [expr {$bank_width + $bank_channel}] $y R0]
}

# Each port's two ingress macros face each other around a channel against the notch, and the
# pairs stand next to the inner corner: ports 1 and 2 nearest to it, with ports 0 and 3 beyond
# them, on the vertical and the horizontal edge. The flit that a FIFO presents is compared with
# every window entry and must be taken or held in the same cclk cycle, and with the pairs centred
# on their ports' pins port 0's flit crossed about 180 um to the window, with 155 ps of wire
# on the worst path after the tree. The lclk side has the slack, since the port registers get
# the rest of the 550 ps after the link input delay.
set fifo_pair [expr {2 * $fifo_width + $fifo_channel}]
foreach port {1 0} step {0 1} {
  set x [expr {$notch - $fifo_pair}]
  set y [snap [expr {$notch + $fifo_corner_gap + $step * ($fifo_height + $fifo_stack_gap)}] $macro_grid]
  dict set places fifo${port}_low [list $x $y MY]
  dict set places fifo${port}_high [list [expr {$x + $fifo_width + $fifo_channel}] $y R0]
}
foreach port {2 3} step {0 1} {
  set x [snap [expr {$notch + $fifo_corner_gap + $step * ($fifo_pair + $fifo_stack_gap)}] $macro_grid]
  set y [snap [expr {$notch - $fifo_height}] $macro_grid]
  dict set places fifo${port}_low [list $x $y MY]
  dict set places fifo${port}_high [list [expr {$x + $fifo_width + $fifo_channel}] $y R0]
}

# find each macro by the unit that holds it and place it
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    set key bank$index
  } elseif {$master eq $fifo_master && [regexp {g_ingress\\?\[(\d+)\\?\].*u_ram_(low|high)} $name -> index half_name]} {
    set key fifo${index}_$half_name
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro $name ($master) has no place in the floorplan"
  } else {
    continue
  }
  lassign [dict get $places $key] x y orient
  set x [snap $x $site_width]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-6s %-3s (%8.3f, %8.3f) (%8.3f, %8.3f)" $name $key $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  dict unset places $key
  incr placed
}
if {[dict size $places] > 0} {
  error "No macro found for [dict keys $places]"
}
puts "Placed $placed macros"

# Close the free M4 strip on each macro's edge without pins. The FIFO macro's M4 blockage stops
# 0.1 um short of both long edges, and in run R1 the router dropped a via stack into the strip on
# the far side from the pins, which left a short against the blockage.
set m4 [[ord::get_db_tech] findLayer M4]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  set covered_min $width
  set covered_max 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m4} {
      set covered_min [expr {min($covered_min, [$obstruction xMin])}]
      set covered_max [expr {max($covered_max, [$obstruction xMax])}]
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "Macro [$inst getName] has orientation $orient, which the strip blockage does not handle"
  }
  if {$orient eq "MY"} {
    lassign [list [expr {$width - $covered_max}] [expr {$width - $covered_min}]] covered_min covered_max
  }
  set box [$inst getBBox]
  set pin_min [$box xMax]
  set pin_max [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_min [expr {min($pin_min, [$pin_box xMin])}]
    set pin_max [expr {max($pin_max, [$pin_box xMax])}]
  }
  set left [list [$box xMin] [expr {[$box xMin] + $covered_min}]]
  set right [list [expr {[$box xMin] + $covered_max}] [$box xMax]]
  foreach strip [list $left $right] {
    lassign $strip x_low x_high
    if {$x_high > $x_low && ($pin_max < $x_low || $pin_min > $x_high)} {
      odb::dbObstruction_create $block $m4 $x_low [$box yMin] $x_high [$box yMax]
      incr strips
    }
  }
}
puts "Blocked $strips free M4 strips on macro edges without pins"

# Cut the rows around the macros and halos, and insert the taps and end caps again for the
# shorter rows.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_DB_OUT)
