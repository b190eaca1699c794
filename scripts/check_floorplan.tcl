# Floorplan and scan check

# Run as CHECK_DB=DATABASE openroad -exit -no_init scripts/check_floorplan.tcl, with
# FLOW_SETTINGS naming another settings file if needed. Any FAIL or error exits with status 1,
# as a copy of the database with a macro turned to R90 shows, or a copy of the settings with
# signal_layer_top set to M8.

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$root/flow/settings.tcl"}]
set failures 0
set items 0

proc verdict {item ok detail} {
  global failures items
  incr items
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

if {[catch {
  puts "Reading $settings_file and $::env(CHECK_DB)"
  source $settings_file
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set side [$die xMax]
  set notch [expr {$side - round($notch_size * $dbu)}]
  set tolerance [expr {round(0.5 * $dbu)}]

  # settings against the specification's targets
  set limits [open $root/signoff/dms_home.limits.toml]
  set limits_text [read $limits]
  close $limits
  regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top
  regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_top
  verdict settings.utilisation [expr {abs($core_utilisation - 0.52) < 1e-6}] \
    "target [expr {$core_utilisation * 100}]%, specification 52%"
  verdict settings.signal_layers [expr {$signal_layer_bottom eq "M1" && $signal_layer_top eq $limit_top}] \
    "$signal_layer_bottom to $signal_layer_top, specification M1 to $limit_top"
  set supply_ok [expr {[lindex $supply_layers end] eq $limit_supply_top && "M8" in $supply_layers}]
  foreach layer $supply_layers {
    if {$layer ni {M1 M2 M3 M4 M5 M8 M9}} {
      set supply_ok 0
    }
  }
  verdict settings.supply_layers $supply_ok "$supply_layers, specification up to $limit_supply_top, M6 and M7 free"
  verdict settings.scan [expr {$scan_chains == 17 && $scan_chain_limit == 1200}] \
    "$scan_chains chains of at most $scan_chain_limit flops"

  # outline: the bounding box within the limit, and the link controller's 132.84 um notch
  regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> limit_die
  set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
  verdict outline.box [expr {[$die dx] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0 &&
    $die_area <= $limit_die}] [format "%.2f x %.2f um, %.0f um2, limit %s um2" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area $limit_die]
  set notch_corner {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend notch_corner [$box xMin] [$box yMin]
    }
  }
  set notch_ok [expr {$notch_corner eq [list $notch $notch] &&
    $side - $notch == round(132.84 * $dbu)}]
  verdict outline.notch $notch_ok [format "notch from (%s) to the upper right corner, %.2f um square" \
    [join [lmap value $notch_corner {format %.2f [expr {$value / double($dbu)}]}] ", "] \
    [expr {($side - $notch) / double($dbu)}]]

  # L-shaped core and utilisation
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set notch_area [expr {double([$core xMax] - $notch) * ([$core yMax] - $notch)}]
  set l_area [expr {($core_area - $notch_area) / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set utilisation [expr {100 * ($cell_area + $macro_area) / $l_area}]
  verdict placement.placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
  verdict utilisation [expr {$utilisation >= 100 * $core_utilisation - 2 && $utilisation <= 100 * $core_utilisation + 10}] \
    [format "%.1f%% of the L (%.0f um2 cells and taps, %.0f um2 macros, %.0f um2 L), target %.0f%% before repair" \
      $utilisation $cell_area $macro_area $l_area [expr {100 * $core_utilisation}]]

  # notch free of cells, rows and supply straps, and blocked on every routing layer
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch && [$box yMax] > $notch} {
      incr inside
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch && [$box yMax] > $notch} {
      incr inside
    }
  }
  verdict notch.cells [expr {$inside == 0}] "$inside instances or rows in the notch"
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch && [$box yMin] <= $notch &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set hard 1
    }
  }
  verdict notch.placement_blockage $hard "hard blockage over the notch"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch + $tolerance && [$box yMin] <= $notch + $tolerance &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend missing [$layer getName]
    }
  }
  verdict notch.routing_blockage [expr {[llength $missing] == 0}] \
    "blocked on [llength $blocked] layers[expr {[llength $missing] ? ", open on $missing" : ""}]"
  set straps 0
  set strap_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $notch + $tolerance && [$box yMax] > $notch + $tolerance} {
          incr straps
        }
        if {![$box isVia] && max([$box getDX], [$box getDY]) > 4 * $dbu} {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $strap_layers} {
            lappend strap_layers $layer
          }
        }
      }
    }
  }
  verdict notch.supply [expr {$straps == 0}] "$straps supply shapes in the notch"
  set strap_ok [expr {[llength $strap_layers] > 0}]
  foreach layer $strap_layers {
    if {$layer ni $supply_layers} {
      set strap_ok 0
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $strap_layers} {
      set strap_ok 0
    }
  }
  verdict routing.supply_layers $strap_ok "supply wires on [lsort $strap_layers]"

  # macros: orientation, grid, places and pairs
  set banks [dict create]
  set fifos [dict create]
  set bad_orient {}
  set off_grid {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ni $macro_orients} {
      lappend bad_orient "$name [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] % round(0.054 * $dbu) != 0 || [$box yMin] % round(0.048 * $dbu) != 0 ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend off_grid $name
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
      dict set banks $index $inst
    } elseif {[regexp {g_ingress\\?\[(\d+)\\?\].*u_ram_(low|high)} $name -> index part]} {
      dict lappend fifos $index $inst
    }
  }
  verdict macros.orientation [expr {[llength $bad_orient] == 0}] \
    "[dict size $banks] banks and [llength [concat {*}[dict values $fifos]]] FIFO macros in [join $macro_orients { or }][expr {[llength $bad_orient] ? ", not: $bad_orient" : ""}]"
  verdict macros.grid [expr {[llength $off_grid] == 0}] \
    "fixed on the site and M4 track grids[expr {[llength $off_grid] ? ", not: $off_grid" : ""}]"
  set problems {}
  if {[dict size $banks] != 16 || [dict size $fifos] != 4} {
    lappend problems "found [dict size $banks] banks and [dict size $fifos] ports"
  }
  for {set pair 0} {$pair < 8 && [dict size $banks] == 16} {incr pair} {
    set left [[dict get $banks [expr {2 * $pair}]] getBBox]
    set right [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
    set channel [expr {([$right xMin] - [$left xMax]) / double($dbu)}]
    if {[[dict get $banks [expr {2 * $pair}]] getOrient] ne "MY" ||
        [[dict get $banks [expr {2 * $pair + 1}]] getOrient] ne "R0" ||
        abs($channel - $bank_channel) > 0.2 || [$left yMin] != [$right yMin]} {
      lappend problems "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] do not face across a $bank_channel um channel"
    }
    if {$pair < 4 && [$left yMin] > $tolerance} {
      lappend problems "bank [expr {2 * $pair}] is off the bottom edge"
    }
    if {$pair >= 4 && [$left xMin] > $tolerance} {
      lappend problems "bank [expr {2 * $pair}] is off the left edge"
    }
  }
  if {[llength $problems] == 0} {
    set gap_left [[[dict get $banks 3] getBBox] xMax]
    set gap_right [[[dict get $banks 4] getBBox] xMin]
    if {!($gap_left < $notch && $gap_right > $notch) || [[[dict get $banks 1] getBBox] xMax] >= $gap_left ||
        [[[dict get $banks 6] getBBox] xMin] <= $gap_right} {
      lappend problems "the bottom gap is not below the inner corner between two pairs each side"
    }
  }
  dict for {port macros} $fifos {
    set outer 0
    set inner 1
    foreach inst $macros {
      set box [$inst getBBox]
      if {$port < 2} {
        set outer [expr {max($outer, [$box xMax])}]
        set inner [expr {$inner && [$box yMin] >= $notch && [$box xMax] <= $notch}]
      } else {
        set outer [expr {max($outer, [$box yMax])}]
        set inner [expr {$inner && [$box xMin] >= $notch && [$box yMax] <= $notch}]
      }
    }
    set edge [expr {$port < 2 ? "vertical" : "horizontal"}]
    if {[llength $macros] != 2 || !$inner || $outer < $notch - 3 * $tolerance} {
      lappend problems "ingress macros of port $port are not against the notch's $edge edge"
    }
  }
  verdict macros.places [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "bank pairs on both arms, ingress macros on the notch edges"}]

  # no cell in a macro halo
  set crowded 0
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr crowded
      }
    }
  }
  verdict macros.halo [expr {$crowded == 0}] "$crowded cells within $macro_halo um of a macro"

  # pins: sides, order and layers
  set order {}
  set file [open $pin_order_file]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^edge\s+(\S+)\s+(\S+)$} $line -> edge layer]} {
      continue
    }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend order $edge "$bus\[$bit\]"
      }
    } elseif {[regexp {^\S+$} $line]} {
      lappend order $edge $line
    } else {
      error "Unparsed line in $pin_order_file: $line"
    }
  }
  close $file
  set side_problems {}
  set order_problems {}
  set layer_problems {}
  set last [dict create]
  set edge_of [dict create]
  foreach {edge name} $order {
    dict set edge_of $name $edge
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      lappend side_problems "$name has no single pin"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $signal_layer_top] getRoutingLevel]} {
      lappend layer_problems "$name on $layer"
    }
    switch -- $edge {
      notch_vertical {
        set ok [expr {[$box xMax] == $notch && $y > $notch}]
        set along [expr {-$y}]
        set expected {^link[01]_|^cclk}
      }
      notch_horizontal {
        set ok [expr {[$box yMax] == $notch && $x > $notch}]
        set along $x
        set expected {^link[23]_|^lclk}
      }
      bottom_gap {
        set ok [expr {[$box yMin] == 0 && [dict size $banks] == 16 &&
          $x > [[[dict get $banks 3] getBBox] xMax] && $x < [[[dict get $banks 4] getBBox] xMin]}]
        set along $x
        set expected {^apb_|^scan_|^test_mode$|^pclk|^tck$}
      }
      default {
        set ok 0
        set along 0
        set expected {^$}
      }
    }
    if {!$ok || ![regexp $expected $name]} {
      lappend side_problems "$name on $edge"
    }
    if {[dict exists $last $edge] && $along <= [dict get $last $edge]} {
      lappend order_problems $name
    }
    dict set last $edge $along
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $edge_of [$bterm getName]]} {
      lappend side_problems "[$bterm getName] missing from the pin order"
    }
  }

  # each port's request pins, then its reply pins, bits in order
  foreach port {0 1 2 3} {
    set expected [list link${port}_req_valid]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend expected "link${port}_req_flit\[$bit\]"
    }
    lappend expected link${port}_req_ready link${port}_rsp_valid
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend expected "link${port}_rsp_flit\[$bit\]"
    }
    lappend expected link${port}_rsp_ready
    set found {}
    foreach {edge name} $order {
      if {[string match link${port}_* $name]} {
        lappend found $name
      }
    }
    if {$found ne $expected} {
      lappend order_problems "port $port is not in request, then reply, bit order"
    }
  }
  verdict pins.sides [expr {[llength $side_problems] == 0}] \
    "[expr {[llength $order] / 2}] pins[expr {[llength $side_problems] ? ", wrong: [lrange $side_problems 0 5]" : " on the notch edges and in the bottom gap"}]"
  verdict pins.order [expr {[llength $order_problems] == 0}] \
    [expr {[llength $order_problems] ? "out of order: [lrange $order_problems 0 5]" : "as in [file tail $pin_order_file]"}]
  verdict pins.layers [expr {[llength $layer_problems] == 0}] \
    [expr {[llength $layer_problems] ? [lrange $layer_problems 0 5] : "every pin on $signal_layer_top or below"}]

  # signal wires, once routed, stay within the signal layers
  set high_wires 0
  set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  verdict routing.signal_layers [expr {$high_wires == 0}] "$high_wires signal wires above $signal_layer_top"

  # scan flops
  set plain {}
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] $inst
    } elseif {!$excluded} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  verdict scan.flops [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain] functional flops without scan[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"

  # trace each chain from scan_in to scan_out
  proc clock_root {net} {
    set path {}
    set root ""
    while {$net ne "NULL"} {
      if {[dict exists $::clock_roots [$net getId]]} {
        set root [dict get $::clock_roots [$net getId]]
        break
      }
      lappend path [$net getId]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set root [expr {[$net get1stBTerm] ne "NULL" ? [[$net get1stBTerm] getName] : [$net getName]}]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        set root "[$inst getName]/[[$driver getMTerm] getName]"
        break
      }
      set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    foreach id $path {
      dict set ::clock_roots $id $root
    }
    return $root
  }
  set ::clock_roots [dict create]
  # Find the scan flop whose SI a net reaches, through the buffers that repair may have put on
  # it, and whether it reaches the chain's scan_out.
  proc chain_next {net scan_out} {
    set next ""
    set ends 0
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
        set ends 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set next $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
                  [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return [list $next $ends]
  }
  set chain_problems {}
  set chained 0
  set lengths {}
  set seen [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend chain_problems "no port for chain $chain"
      continue
    }
    set net [$scan_in getNet]
    set roots {}
    set length 0
    set previous ""
    while {$net ne "NULL"} {
      lassign [chain_next $net $scan_out] next ends
      if {$ends} {
        break
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        set net NULL
        break
      }
      dict set seen [$next getName] $chain
      set root [clock_root [[$next findITerm CLK] getNet]]
      if {$root ni $roots} {
        lappend roots $root
      }
      incr length
      set previous $next
      set net [[$next findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain breaks after $length flops"
      continue
    }
    if {[llength $roots] != 1} {
      lappend chain_problems "chain $chain crosses clocks [lrange $roots 0 2]"
    }
    if {$length > $scan_chain_limit} {
      lappend chain_problems "chain $chain holds $length flops"
    }

    # a chain's last flop must not take its D from another domain
    set driver ""
    set d_net [[$previous findITerm D] getNet]
    while {$d_net ne "NULL" && [$d_net getFirstOutput] ne "NULL"} {
      set driver [[$d_net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set d_net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]] &&
        [clock_root [[$driver findITerm CLK] getNet]] ne [lindex $roots 0]} {
      lappend chain_problems "chain $chain ends on a synchroniser's first stage [$previous getName]"
    }
    lappend lengths $length
    incr chained $length
  }
  set unchained [expr {[dict size $scan_flops] - $chained}]
  if {$unchained != 0} {
    lappend chain_problems "$unchained scan flops on no chain"
  }
  verdict scan.chains [expr {[llength $chain_problems] == 0}] \
    "[llength $lengths] chains, [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}][expr {[llength $chain_problems] ? ", [lrange $chain_problems 0 4]" : ", one clock each"}]"
} message]} {
  verdict run 0 $message
}

puts "[expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
