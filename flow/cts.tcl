# Clock tree synthesis

# Price the trunk nets on their wide layers, after the placement estimate has priced every clock
# wire on the leaf layer. The estimate itself ignores a net's rule and layers.
proc estimate_wires {} {
  global trunk_rule trunk_layers clock_wire_layer
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set rule [$block findNonDefaultRule $trunk_rule]
  if {$rule eq "NULL"} {
    return 0
  }
  foreach layer_name $trunk_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    set resistance [expr {$resistance * [$layer getWidth] / [$layer_rule getWidth]}]
    foreach scene [sta::scenes] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
      } else {
        est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
      }
    }
  }
  set priced 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr priced
    }
  }
  set_wire_rc -clock -layer $clock_wire_layer
  return $priced
}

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
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_wires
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
estimate_wires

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

source [file join [file dirname [info script]] partition.tcl]

# Buffer each functional clock at its pin, so that the port drives one buffer and no logic: each
# port met the clock controller's gates with no buffer between (electrical check, P17's trial
# sign-off). The buffer drives every load that the port drove; tck's own route starts the same way.
set master [[ord::get_db] findMaster $clock_port_buffer]
foreach port_name $clock_ports {
  set port_net [[$block findBTerm $port_name] getNet]
  set port_loads [$port_net getITerms]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set net [place_buffer $master clock_port_$port_name $port_net \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] CLOCK]
  foreach iterm $port_loads {
    $iterm connect $net
  }
  puts "Buffered $port_name at its pin: clock_port_$port_name drives [llength $port_loads] loads"
}

create_ndr -name $trunk_rule -spacing $trunk_spacing \
  -width [concat {*}[lmap layer $trunk_layers {list $layer $trunk_width}]]
set wide_rule [$block findNonDefaultRule $trunk_rule]

# Lay tck's own route straight up from its pin to the controllers, with a buffer at the pin and
# one at least every segment. The loads near the pin, the pclk mux, stay on the pin's net.
set tck_net [[$block findBTerm tck] getNet]
set pin_box [[lindex [[$block findBTerm tck] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set far_loads {}
set far_x 0.0
set far_y 0.0
foreach iterm [$tck_net getITerms] {
  lassign [instance_centre [$iterm getInst]] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > $tck_route_segment / 4.0} {
    lappend far_loads $iterm
    set far_x [expr {$far_x + $x}]
    set far_y [expr {$far_y + $y}]
  }
}
set far_x [expr {$far_x / [llength $far_loads]}]
set far_y [expr {$far_y / [llength $far_loads]}]
set route_length [expr {abs($far_x - $pin_x) + abs($far_y - $pin_y)}]
set route_stages [expr {max(1, int(ceil($route_length / $tck_route_segment)))}]
set master [[ord::get_db] findMaster $tck_route_buffer]
set net $tck_net
for {set stage 0} {$stage < $route_stages} {incr stage} {
  set along [expr {$stage * $route_length / $route_stages}]
  set rise [expr {min($along, abs($far_y - $pin_y))}]
  set x [expr {$pin_x + ($far_x > $pin_x ? 1 : -1) * ($along - $rise)}]
  set y [expr {$pin_y + ($far_y > $pin_y ? 1 : -1) * $rise}]
  set net [place_buffer $master tck_route_$stage $net $x $y CLOCK]
  $net setNonDefaultRule $wide_rule
}
foreach iterm $far_loads {
  $iterm connect $net
}
puts [format "Laid tck over %.1f um from (%.1f, %.1f) to (%.1f, %.1f) with %d buffers, %d loads at its end" \
  $route_length $pin_x $pin_y $far_x $far_y $route_stages [llength $far_loads]]

# Lay one trunk buffer at x, y driving the buffers of its four parts, each at its centre, down
# to the taps. A tap drives its sinks until the tree builder clusters them.
proc lay_trunk {name input_net sinks x y levels} {
  global trunk_master wide_rule tap_nets trunk_names
  set net [place_buffer $trunk_master $name $input_net $x $y CLOCK]
  lappend trunk_names $name
  if {$levels == 0} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    lappend tap_nets [$net getName]
    return
  }
  $net setNonDefaultRule $wide_rule
  set index 0
  foreach part [quarter $sinks] {
    lay_trunk ${name}_$index $net $part {*}[centroid $part] [expr {$levels - 1}]
    incr index
  }
}

# Lay the trunk of each register tree, with as many levels of quarters as bring a tap down to
# the tap size. The merge drives one root buffer per quarter, all beside it, so that the level
# below the root is the quarters' parts and one buffer delay goes.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_nets {}
set trunk_names {}
set tree_taps {}
foreach merge $clock_merges {
  set inst [$block findInst $merge]
  set merge_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$merge_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[instance_centre [$iterm getInst]]]
    }
  }
  set levels [expr {max(0, int(ceil(log([llength $sinks] / double($trunk_tap_sinks)) / log(4))))}]
  set name clock_trunk_[string map {u_occ_ "" u_ "" _mux ""} [lindex [split $merge .] 0]]
  set taps [llength $tap_nets]
  if {$levels < 2} {
    lay_trunk $name $merge_net $sinks {*}[instance_centre $inst] $levels
  } else {
    set index 0
    foreach part [quarter $sinks] {
      set root [place_buffer $trunk_master ${name}_$index $merge_net {*}[instance_centre $inst] CLOCK]
      $root setNonDefaultRule $wide_rule
      lappend trunk_names ${name}_$index
      set branch 0
      foreach branch_part [quarter $part] {
        lay_trunk ${name}_${index}_$branch $root $branch_part {*}[centroid $branch_part] [expr {$levels - 2}]
        incr branch
      }
      incr index
    }
  }
  dict set tree_taps $merge [lrange $tap_nets $taps end]
  puts [format "Laid %s: %d sinks on %d taps, %d trunk buffers from merge to tap" $name [llength $sinks] \
    [expr {[llength $tap_nets] - $taps}] [expr {$levels < 2 ? $levels + 1 : $levels}]]
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $clock_merges || $name in $trunk_names || [string match tck_route_* $name]
      || [string match clock_port_* $name]} {
    dict set held $name [$inst getLocation]
  }
}

# Build the leaf clusters of every tap, with a stronger leaf buffer than the builder picks,
# because leaves of BUFx8 left 23 clock pins over the 60 ps slew limit at TT.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $tap_nets \
  -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -apply_ndr none
report_cts

# Drive the leaf buffers of each tap straight from the tap, because the tree builder puts a root
# buffer and a level of its own between them, two buffers that a 30 um tap does not need. The
# dummy loads above the leaves, buffers and inverters whose output is open, go with them.
proc is_dummy {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![is_dummy $inst]} {
      return 1
    }
  }
  return 0
}
set removed 0
set leaves 0
foreach tap_name $tap_nets {
  set tap [$block findNet $tap_name]
  set upper_nets [list $tap]
  set upper {}
  set leaf_inputs {}
  for {set index 0} {$index < [llength $upper_nets]} {incr index} {
    set net [lindex $upper_nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_dummy $inst]} {
        lappend upper $inst
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        if {$net ne $tap} {
          lappend leaf_inputs $iterm
        }
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[drives_buffers $output]} {
        lappend upper $inst
        lappend upper_nets $output
      } else {
        lappend leaf_inputs [$inst findITerm A]
      }
    }
  }
  foreach iterm $leaf_inputs {
    $iterm connect $tap
  }
  foreach inst $upper {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  incr removed [llength $upper]
  incr leaves [llength $leaf_inputs]
}
puts "Removed $removed buffers between the taps and their $leaves leaf buffers"

# Put the merges, trunk and route buffers back where they were laid, because the tree builder
# moves the driver of each net that it builds to the centre of its sinks.
set moved 0
set farthest 0
dict for {name place} $held {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
  if {$distance > 0} {
    $inst setLocation {*}$place
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "Moved %d of %d merges, trunk and route buffers back, the farthest by %.1f um" $moved \
  [dict size $held] [expr {$farthest / double($dbu)}]]

# Drive each SRAM clock pin from a leaf buffer of its own at the pin, on the input net of the leaf
# buffer of the register nearest to it. Hung on that register's leaf net, the 25 fF macro pins
# slowed the registers' clock edges there, and run R2 had 31 clock pins over the slew limit at TT.
# Placed beside the register, the buffers of banks 14 and 15 drove the pin over the wire and read
# 67.6 and 69.9 ps at TT.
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
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
    [expr {round($y - [$master getHeight] / 2.0)}]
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
estimate_wires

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

# Add balance buffers in a chain at a pin, as many as cover a delay: behind an output, ahead of
# all its loads, or ahead of an input alone.
proc insert_delay {inst_name terminal delay name} {
  global block dbu balance_buffer balance_delay balance_tolerance
  set count [expr {max(1, int(($delay + $balance_tolerance / 2.0) / $balance_delay))}]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    set iterm [$inst findITerm $terminal]
    set loads {}
    if {[$iterm isInputSignal]} {
      set loads [list -load_pins [get_pins $inst_name/$terminal]]
    }
    insert_buffer -buffer_cell $balance_buffer -net [[$iterm getNet] getName] {*}$loads \
      -location $location -buffer_name ${name}_$index -net_name ${name}_$index
  }
  return $count
}

set_disable_timing -from CLK -to GCLK [get_cells $functional_gates]

# Delay the early taps of each tree to its latest tap's mean arrival. The root's arms to the
# quarters' parts run from 40 to 200 um, so without this a tree's taps spread over about 50 ps
# and setup across them lost that much.
for {set step 0} {$step < 2} {incr step} {
  set delayed 0
  set buffers 0
  dict for {merge taps} $tree_taps {
    set means {}
    foreach tap $taps {
      dict set means $tap [mean_arrival [tree_sinks [$block findNet $tap]]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "Tap step %d, %s: tap means %.1f to %.1f ps" $step $merge \
      [tcl::mathfunc::min {*}[dict values $means]] $latest]
    dict for {tap mean} $means {
      if {$latest - $mean > $balance_tolerance} {
        incr buffers [insert_delay $tap A [expr {$latest - $mean}] ${tap}_delay_$step]
        incr delayed
      }
    }
  }
  puts "Tap step $step: delayed $delayed taps with $buffers buffers"
  if {!$delayed} {
    break
  }
  estimate_wires
}

set trees {}
foreach merge $clock_merges {
  set root [[[$block findInst $merge] findITerm Y] getNet]
  dict set trees $merge [tree_sinks $root]
  puts "Tree of $merge: [llength [dict get $trees $merge]] registers"
}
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
      insert_delay $merge Y [expr {$latest - $mean}] [string map {. _} $merge]_balance_$step
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_wires
}
unset_disable_timing -from CLK -to GCLK [get_cells $functional_gates]
detailed_placement
estimate_wires
report_slack "After balancing the trees"

# repair setup at SS and hold at both corners
repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold_derated
detailed_placement
check_placement -verbose

# Give every other clock net that drives no register double spacing at the default width. Double
# width on every layer left 2,425 of P6's first 2,600 detailed-route markers as rect-only shapes
# where a wide trunk met a via or a pin, so the trunk rule widens M6 and M7 only.
create_ndr -name $branch_rule -spacing $branch_spacing
set branches 0
set trunks 0
foreach net [sta::find_all_clk_nets] {
  if {[$net getNonDefaultRule] eq $wide_rule} {
    incr trunks
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in [concat CLK $macro_clock_pins]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule [$block findNonDefaultRule $branch_rule]
    incr branches
  }
}
puts "Assigned $branch_rule to $branches clock nets, $trunk_rule stays on $trunks trunk nets"

estimate_wires
report_slack "After the tree and repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DB_OUT)

# report the clock pin slew at TT
set slew_report [exec env CLOCK_SLEW_DB=$::env(FLOW_DB_OUT) openroad -exit -no_init -threads 1 \
  [info script] 2>@1]
puts [join [lsearch -all -inline -regexp [split $slew_report "\n"] {^(Clock pin slew|  [0-9])}] "\n"]
