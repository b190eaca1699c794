# Clock tree synthesis

# Report the clock pin slew at TT in a session of its own, started at the end of the stage,
# because the stage holds SS and FF and the slew limit of the clock pins is set at TT.
if {[info exists ::env(CLOCK_SLEW_DB)]} {
  source [file join [file dirname [info script]] settings.tcl]
  foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(CLOCK_SLEW_DB)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $clock_slew_limit} {
      incr over
    }
  }
  puts [format "Clock pin slew at TT: %d of %d pins over %.0f ps, worst %.1f ps at %s" $over \
    [llength $slews] $clock_slew_limit {*}[lindex $slews 0]]
  foreach item [lrange $slews 1 9] {
    puts [format "  %.1f ps at %s" {*}$item]
  }
  exit
}

source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Place each clock controller at its offset from its clock pin, with its gates and merge in SLVT
# at a higher drive, because global placement pulls the gates towards the test pins on the bottom
# edge and the fast clock then crosses the block twice before its tree starts.
dict for {prefix place} $controller_places {
  lassign $place pin_name offset_x offset_y
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 2 + $offset_x * $dbu)}]
  set y [expr {round(([$pin_box yMin] + [$pin_box yMax]) / 2 + $offset_y * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[dict exists $controller_masters $master_name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $controller_masters $master_name]]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "Placed %d cells of %s at (%.1f, %.1f), %g, %g um from %s" $moved $prefix \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $offset_x $offset_y $pin_name]
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# Take the SRAM clock pins off the clock nets, because the tree builder would give the 24 macros a
# tree of their own that arrives well before the registers. Each pin is later hung on the leaf
# net of the register nearest to it on the same clock.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach sink [[$iterm getNet] getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink getMTerm] getName] ne "CLK" || [[$sink_inst getMaster] isBlock]
          || [string match ICG* [[$sink_inst getMaster] getName]]} {
        continue
      }
      lassign [$sink_inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "No register shares the clock of [$inst getName]/$pin_name"
    }
    lappend macro_clocks $iterm $nearest
    $iterm disconnect
  }
}
puts "Disconnected [expr {[llength $macro_clocks] / 2}] macro clock pins"

# Clone each clock inverter beside its loads, because the tree builder does not buffer behind an
# inverter and the falling-edge tck_open flop of the lclk controller saw 380 ps of slew.
repair_clock_inverters

# Build the trees of every clock, with a stronger leaf buffer than the builder picks, because
# leaves of BUFx8 left 23 clock pins over the 60 ps slew limit at TT.
set merge_places {}
foreach merge $clock_merges {
  dict set merge_places $merge [[$block findInst $merge] getLocation]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer -repair_clock_nets -apply_ndr none
report_cts

# Put each merge back beside its gates, because the tree builder moves it to the centre of its
# registers. That left the lclk merge in the notch, 50 um from its gates once legalised.
dict for {merge place} $merge_places {
  set inst [$block findInst $merge]
  lassign [$inst getLocation] x y
  $inst setLocation {*}$place
  puts [format "Moved %s back from (%.1f, %.1f) to (%.1f, %.1f)" $merge [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] {*}[lmap value $place {expr {$value / double($dbu)}}]]
}

# Drive each functional clock gate straight from its clock pin. The tree builder puts two
# buffers between the pin and the one gate beside it, which cost about 39 ps of insertion.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
foreach gate_name $functional_gates {
  set clock_input [[$block findInst $gate_name] findITerm CLK]
  set net [$clock_input getNet]
  set chain {}
  while {[llength [net_loads $net]] == 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    puts "Kept the tree ahead of $gate_name, which does not reach a clock pin"
    continue
  }
  $clock_input connect $net
  foreach inst $chain {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "Removed [llength $chain] buffers between [[lindex [$net getBTerms] 0] getName] and $gate_name"
}

# Drive each SRAM clock pin from a leaf buffer of its own, beside the leaf buffer of the register
# nearest to it and on the same input net. Hung on that register's leaf net, the 25 fF macro pins
# slowed the registers' clock edges there, and run R2 had 31 clock pins over the slew limit at TT.
set master [[ord::get_db] findMaster $clock_leaf_buffer]
set macro_leaves 0
foreach {iterm sink} $macro_clocks {
  set leaf_net [$sink getNet]
  set leaf_driver ""
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    puts "Hung [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on leaf net [$leaf_net getName]"
    $iterm connect $leaf_net
    continue
  }
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_leaves]
  set net [odb::dbNet_create $block clknet_macro_$macro_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[$sink getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_leaves
}
puts "Gave $macro_leaves macro clock pins a leaf buffer of their own"

# Move the registers that the tree builder left on a trunk net, one that also drives clock
# buffers, to a leaf buffer of their own at their centre. The builder's dummy loads on leaf
# nets drive nothing and do not count. In run R3 a register of ingress port 0
# hung on the lclk trunk 115 um from its driver, with 280 ps of clock slew at TT.
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* $master_name]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$buffers
      || ![llength $registers]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master clkbuf_trunk_$trunk_leaves]
  set leaf [odb::dbNet_create $block clknet_trunk_$trunk_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $registers {
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  puts "Moved [llength $registers] registers from trunk net [$net getName] to clkbuf_trunk_$trunk_leaves"
  incr trunk_leaves
}

# legalise the clock buffers
detailed_placement

# Read the constraints again with the tree built, so that the clocks are propagated and the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_slack "After the tree, before repair"

# Balance the three register trees for tck. In shift mode tck reaches every register through
# the cclk, lclk and pclk trees, each built on its own, so the shorter trees get buffers at
# their roots until each tree's mean tck arrival is within the tolerance of the latest. This
# also keeps the hold repair off the paths between domains, which shift mode times on tck.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
        lappend sinks [sta::find_pin "[$inst getName]/CLK"]
      } elseif {[string match BUF* $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set trees {}
foreach merge $clock_merges {
  set root [[[$block findInst $merge] findITerm Y] getNet]
  dict set trees $merge [tree_sinks $root]
  puts "Tree of $merge: [llength [dict get $trees $merge]] registers"
}
set_disable_timing -from CLK -to GCLK [get_cells $functional_gates]
for {set step 0} {$step <= $balance_steps} {incr step} {
  set means {}
  dict for {merge sinks} $trees {
    dict set means $merge [mean_arrival $sinks]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Balance step %d: mean tck arrival %s" $step \
    [join [lmap {merge mean} $means {format "%s %.1f" $merge $mean}] ", "]]
  set inserted 0
  dict for {merge mean} $means {
    if {$latest - $mean > $balance_tolerance && $step < $balance_steps} {
      set inst [$block findInst $merge]
      lassign [$inst getLocation] x y
      set name [string map {. _} $merge]_balance_$step
      insert_buffer -buffer_cell $balance_buffer -net [[[$inst findITerm Y] getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
unset_disable_timing -from CLK -to GCLK [get_cells $functional_gates]
detailed_placement
estimate_parasitics -placement
report_slack "After balancing the trees"

# repair setup at SS and hold at both corners
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Give the trunks, every clock net that drives no register, double spacing at the default width.
# Double width left 2,425 of P6's first 2,600 detailed-route markers as rect-only shapes where
# a wide trunk met a via or a pin.
create_ndr -name $trunk_rule -spacing $trunk_spacing
set trunks 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in [concat CLK $macro_clock_pins]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule [$block findNonDefaultRule $trunk_rule]
    incr trunks
  }
}
puts "Assigned $trunk_rule to $trunks trunk nets"

estimate_parasitics -placement
report_slack "After the tree and repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DB_OUT)

# report the clock pin slew at TT
set slew_report [exec env CLOCK_SLEW_DB=$::env(FLOW_DB_OUT) openroad -exit -no_init -threads 1 \
  [info script] 2>@1]
puts [join [lsearch -all -inline -regexp [split $slew_report "\n"] {^(Clock pin slew|  [0-9])}] "\n"]
