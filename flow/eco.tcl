# ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# Annotate both corners from the extraction of the routed database. It runs in a process of its
# own, because extraction inside this session kept its RC network in memory through the detailed
# route and took the session over the machine's 47 GB.
read_spef -corner slow $::env(FLOW_ECO_SPEF)
read_spef -corner fast $::env(FLOW_ECO_SPEF)

# Stop where the extraction leaves a routed net unannotated or partly annotated, because its delay
# would then be read as none. On P17 the nets that bore an instance's name were read partly
# (flow/net_names.tcl), and this stage saw the cclk tree about 100 ps early. A driver may stay
# unannotated only where its net has no wire: unused inputs, the tree builder's dummy loads and
# open macro outputs.
proc annotation_report {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  return [split [sta::redirect_string_end] "\n"]
}
set annotation [annotation_report]
set partial -1
set unannotated -1
set section ""
set wired {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line all unannotated]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line all partial]} {
    set section partial
  } elseif {$section eq "none" && [regexp {^\s*(\S+)\s*$} $line all name]} {
    set name [string map {\\ {}} $name]
    set slash [string last / $name]
    set term NULL
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
      if {$slash < 0} {
        set term [$block findBTerm $form]
      } else {
        set inst [$block findInst [string range $form 0 [expr {[string last / $form] - 1}]]]
        if {$inst ne "NULL"} {
          set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        }
      }
      if {$term ne "NULL"} break
    }
    if {$term eq "NULL"} {
      lappend wired "$name (not found)"
    } elseif {[$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
      lappend wired $name
    }
  }
}
if {$partial < 0 || $unannotated < 0} {
  error "ECO: the parasitic annotation report has no driver counts"
}
puts "ECO: $unannotated drivers unannotated, [llength $wired] of them on a routed wire;\
  $partial partly annotated"
if {$partial > 0 || [llength $wired] > 0} {
  error "ECO: $::env(FLOW_ECO_SPEF) leaves $partial drivers partly annotated and [llength $wired]\
    routed drivers unannotated: [lrange $wired 0 9]"
}
report_slack "Routed, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# count the residue
set markers [open $reports/5_detail_route_drc.rpt]
set marker_text [read $markers]
close $markers
set marker_count [regexp -all {violation type:} $marker_text]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clock_pins [all_registers -clock_pins]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
        lappend clock_pins $pin
      }
    }
  }
}
set slow_clock_pins {}
foreach pin $clock_pins {
  if {[get_property $pin slew_max] > $eco_clock_slew} {
    lappend slow_clock_pins $pin
  }
}
puts [format "ECO residue: %d markers, %d slew and %d capacitance violations, setup %.1f ps,\
  hold %.1f ps, %d clock pins over %g ps" $marker_count $slew_count $cap_count $setup_slack \
  $hold_slack [llength $slow_clock_pins] $eco_clock_slew]

# Balance the clock trees again on the extraction, at FF, where hold binds, by swapping clock
# buffers to a slower flavour: a swap keeps the cell's footprint, pins and metal, so it needs no
# route and leaves the extraction valid. The clock tree stage balanced the taps of each register
# tree, and the three trees' mean tck arrival, on estimated wires, and the extraction spreads
# them: on P17's routed database the cclk tree's 64 taps read 167.4 to 204.0 ps at FF, and 128 of
# the 146 hold misses in the cclk domain (down to -10.7 ps, scan hops into the next tap's
# registers) ran from an early tap into one 7.6 to 23.3 ps later; the trees' means read cclk
# 304.6, lclk 293.6 and pclk 286.4 ps at SS, and shift mode times the paths between them on tck.
# Inserted or removed buffers would change the nets whose parasitics judge them. So, top down,
# each buffer above the taps (trunk, tap, delay and balance buffers) whose taps all read more than
# half the balance tolerance before the tree's latest tap goes one flavour slower (SLVT, LVT,
# RVT), while its latest tap stays within half the tolerance after; then each tree whose mean
# reads so far before the latest tree's slows its balance chain and roots alike, or its top
# buffers together where no buffer lies above all its taps.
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
# mean arrival at FF, the early arrival of the fast corner
proc fast_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc slower_flavour {master} {
  if {[regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $master all base flavour]} {
    set slower ${base}[dict get {SL L L R} $flavour]
    if {[[ord::get_db] findMaster $slower] ne "NULL"} {
      return $slower
    }
  }
  return ""
}
# The buffers above the taps of a tree, top down, each with the taps below it. A tap is a trunk
# buffer that drives no trunk buffer; the trunk, its delay buffers and the balance chain behind
# the merge lie above.
proc tree_nodes {merge} {
  set nodes {}
  set below [dict create]
  set queue [list [list [[[$::block findInst $merge] findITerm Y] getNet] {}]]
  set taps {}
  set tops {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net path
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || !([string match clock_trunk_* $name] || [string match *_balance_* $name])} continue
      set output [[$inst findITerm Y] getNet]
      set trunk_loads 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match clock_trunk_* [[$load getInst] getName]]} {
          set trunk_loads 1
        }
      }
      lappend nodes $inst
      if {![llength $path]} {
        lappend tops $inst
      }
      if {[string match clock_trunk_* $name] && ![string match *_delay_* $name] && !$trunk_loads} {
        lappend taps $inst
        foreach above [concat $path [list $inst]] {
          dict lappend below [$above getName] $inst
        }
      } else {
        lappend queue [list $output [concat $path [list $inst]]]
      }
    }
  }
  return [list $nodes $below $taps $tops]
}
set_disable_timing -from CLK -to GCLK [get_cells $functional_gates]
set clock_swaps 0
set half_tolerance [expr {$balance_tolerance / 2.0}]
set tree_roots [dict create]
set tap_drops [dict create]
foreach merge $clock_merges {
  lassign [tree_nodes $merge] nodes below taps tops
  set tap_sinks [dict create]
  set tap_means [dict create]
  foreach tap $taps {
    dict set tap_sinks [$tap getName] [tree_sinks [[$tap findITerm Y] getNet]]
    dict set tap_means [$tap getName] [fast_mean [dict get $tap_sinks [$tap getName]]]
  }
  set first [dict values $tap_means]
  set latest [tcl::mathfunc::max {*}$first]
  set swaps 0
  set roots {}
  foreach node $nodes {
    set name [$node getName]
    if {![dict exists $below $name]} continue
    set node_taps [lmap tap [dict get $below $name] {$tap getName}]
    if {[llength $node_taps] == [llength $taps]} {
      lappend roots [list $node]
      continue
    }
    while {1} {
      set late [tcl::mathfunc::max {*}[lmap tap $node_taps {dict get $tap_means $tap}]]
      set master [[$node getMaster] getName]
      set slower [slower_flavour $master]
      if {$latest - $late <= $half_tolerance || $slower eq ""} break
      $node swapMaster [[ord::get_db] findMaster $slower]
      foreach tap $node_taps {
        dict set tap_means $tap [fast_mean [dict get $tap_sinks $tap]]
      }
      set late [tcl::mathfunc::max {*}[lmap tap $node_taps {dict get $tap_means $tap}]]
      if {$late > $latest + $half_tolerance} {
        $node swapMaster [[ord::get_db] findMaster $master]
        foreach tap $node_taps {
          dict set tap_means $tap [fast_mean [dict get $tap_sinks $tap]]
        }
        break
      }
      incr swaps
    }
  }
  # a tree without a buffer above all its taps slows its top buffers together
  if {![llength $roots]} {
    set roots [list $tops]
  }
  dict set tree_roots $merge $roots
  set means [dict values $tap_means]
  set drops [lmap before $first after $means {expr {$before - $after}}]
  dict set tap_drops $merge [tcl::mathfunc::max 0 {*}$drops]
  puts [format "ECO: %s: %d taps from %.1f to %.1f ps at FF, %.1f to %.1f after %d swaps" $merge \
    [llength $taps] [tcl::mathfunc::min {*}$first] $latest [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] $swaps]
  incr clock_swaps $swaps
}
set tree_sinks_of [dict create]
set tree_means [dict create]
foreach merge $clock_merges {
  dict set tree_sinks_of $merge [tree_sinks [[[$block findInst $merge] findITerm Y] getNet]]
  dict set tree_means $merge [fast_mean [dict get $tree_sinks_of $merge]]
}
set latest [tcl::mathfunc::max {*}[dict values $tree_means]]
foreach merge $clock_merges {
  set first [dict get $tree_means $merge]
  set swaps 0
  foreach group [dict get $tree_roots $merge] {
    while {$latest - [dict get $tree_means $merge] > $half_tolerance} {
      set masters [lmap node $group {[$node getMaster] getName}]
      set slower [lmap master $masters {slower_flavour $master}]
      if {"" in $slower} break
      foreach node $group master $slower {
        $node swapMaster [[ord::get_db] findMaster $master]
      }
      dict set tree_means $merge [fast_mean [dict get $tree_sinks_of $merge]]
      if {[dict get $tree_means $merge] > $latest + $half_tolerance} {
        foreach node $group master $masters {
          $node swapMaster [[ord::get_db] findMaster $master]
        }
        dict set tree_means $merge [fast_mean [dict get $tree_sinks_of $merge]]
        break
      }
      incr swaps [llength $group]
    }
  }
  puts [format "ECO: tree of %s, mean tck arrival %.1f ps at FF, %.1f after %d swaps\
    (latest tree %.1f)" $merge $first [dict get $tree_means $merge] $swaps $latest]
  incr clock_swaps $swaps
}
unset_disable_timing -from CLK -to GCLK [get_cells $functional_gates]
# A swap to a slower flavour cannot bring a tap earlier, and must keep every net's parasitics:
# stop if either fails.
if {[lsearch -regexp [annotation_report] {^Found [1-9][0-9]* partially unannotated}] >= 0} {
  error "ECO: the clock buffer swaps left drivers partly annotated"
}
dict for {merge drop} $tap_drops {
  if {$drop > 1.0} {
    error [format "ECO: a tap of %s came %.1f ps earlier after the swaps" $merge $drop]
  }
}
if {$clock_swaps} {
  report_slack "After $clock_swaps clock buffer swaps"
}

# Pass the database on untouched when nothing is left to repair.
if {$marker_count == 0 && $slew_count == 0 && $cap_count == 0 && $setup_slack >= $eco_setup_margin
    && $hold_slack >= $eco_hold_margin && [llength $slow_clock_pins] == 0} {
  puts "ECO: nothing to repair"
  write_db $::env(FLOW_ECO_REPAIRED)
  close [open $::env(FLOW_ECO_NETS) w]
  exit
}

# record cells and connections before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# A cell's place, orientation and footprint. The platform's flavours of a cell share one footprint,
# pins and metal, and differ only in the implant layers, so a swap between them leaves every wire
# valid and counts as no change.
proc inst_state {inst} {
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Every edit from here on is tracked for the incremental global route at the end.
global_route -start_incremental


# Clock pins slower than eco_clock_slew at SS, taken by their driver. Where the driver stands more
# than eco_clock_reach from the centre of its slow pins, the wire makes the slew, and a leaf buffer
# goes in at that centre to drive them: on P17 a BUFx12f 25 um from 11 pclk registers gave them
# 133 ps at TT against the 60 ps limit. Otherwise the driver is upsized, which keeps the pins
# under the typical-corner limit, about 1.37 times faster than SS here. Both come before the
# hold repair, since they move the arrival at those registers.
proc db_inst {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name in the database"
}
set slow_drivers [dict create]
foreach pin $slow_clock_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  dict lappend slow_drivers [get_full_name $driver] $pin
}
set upsized [dict create]
set leaf_buffers 0
dict for {driver_name pins} $slow_drivers {
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set box [[db_inst $name] getBBox]
  set reach [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x,
    ([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu}]
  if {$reach > $eco_clock_reach} {
    set leaf_name eco_clkbuf_$leaf_buffers
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_full_name [get_nets -of_objects $driver]] \
      -load_pins $pins -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
      -buffer_name $leaf_name -net_name eco_clknet_$leaf_buffers
    # the new buffer's output net, found from a register that it drives (the command may append
    # a number to the names that it is given)
    set pin [lindex $pins 0]
    set leaf_net [[[db_inst [get_full_name [get_cells -of_objects $pin]]] findITerm \
      [get_property $pin lib_pin_name]] getNet]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_name [[$iterm getInst] getName]
      }
    }
    puts [format "ECO: %s drives %d slow clock pins from %.1f um: %s at their centre" $name \
      [llength $pins] $reach $leaf_name]
    incr leaf_buffers
  } elseif {![dict exists $upsized $name] && [dict exists $clock_upsizes $master]} {
    replace_cell $cell [dict get $clock_upsizes $master]
    dict set upsized $name $master
  }
}
puts "ECO: upsized [dict size $upsized] clock leaf buffers, inserted $leaf_buffers"
if {[dict size $upsized] || $leaf_buffers} {
  report_slack "After the clock leaf repair"
}

# Repair hold first by swapping combinational cells on the short paths to the slowest threshold
# voltage, since a swap keeps the cell's footprint, pins and metal, and so every routed wire. Only
# the implant layers differ between the flavours. A cell is swapped only where each of its pins has
# at least eco_swap_setup_margin of setup slack. Buffers that repair_timing inserts, by contrast,
# need an ECO route, whose router missed corner spacing to the held wires in run R3. Flip-flops,
# latches and clock gates are not swapped: on R3's routed database, swapping 37 scan flops from
# SDFHx1_ASAP7_75t_L to _R made the session's worst setup slack read -4,506.7 ps.
# The platform's RVT views of XOR2, XNOR2 and HA lack arcs at SS that they have at FF (STA-1111),
# so no cell is swapped to those.
proc slowest_flavour {master} {
  if {![regexp {^(DFF|DHL|DLL|ICG|SDF|ASYNC|XOR|XNOR|HA)} $master]
      && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master all base flavour]
      && [[ord::get_db] findMaster ${base}R] ne "NULL"} {
    return ${base}R
  }
  return ""
}
proc least_setup_slack {cell} {
  set least 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}
set swapped [dict create]
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 \
    -endpoint_path_count 1]
  # Read the cells of every path first: a slack query or a swap invalidates the paths found.
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![dict exists $swapped $name] && [slowest_flavour [get_property $cell ref_name]] ne ""} {
        lappend cells $name $cell
      }
    }
    lappend path_cells $cells
  }
  set count [llength $paths]
  unset paths
  # on each path, the cell with most setup slack among those with at least the swap margin
  set chosen [dict create]
  set slacks [dict create]
  foreach cells $path_cells {
    set best ""
    set best_slack $eco_swap_setup_margin
    foreach {name cell} $cells {
      if {![dict exists $slacks $name]} {
        dict set slacks $name [least_setup_slack $cell]
      }
      if {[dict get $slacks $name] >= $best_slack} {
        set best $cell
        set best_slack [dict get $slacks $name]
      }
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] $best
    }
  }
  dict for {name cell} $chosen {
    set master [get_property $cell ref_name]
    replace_cell $cell [slowest_flavour $master]
    dict set swapped $name $master
  }
  puts "ECO: swap pass $pass, $count paths under $eco_hold_margin ps of hold,\
    [dict size $chosen] cells swapped to the slowest flavour"
  if {![dict size $chosen]} break
}
report_slack "After the swaps"
report_checks -path_delay max -fields {input_pin} -digits 1
# A swapped cell keeps its place and pins, so it counts as unchanged for the reroute.
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  dict set cells_before $name [inst_state $inst]
}
set kinds [dict create]
dict for {name master} $swapped {
  dict incr kinds "$master -> [slowest_flavour $master]"
}
puts "ECO: [dict size $swapped] cells swapped to the slowest flavour"
dict for {kind count} $kinds {
  puts "ECO:   $count x $kind"
}

# Repair what is left: slew and capacitance on the extracted wires where they break a limit, then
# setup and hold. Each repair inserts or moves cells, whose nets are routed again.
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
# Repair setup first by swapping combinational cells on the paths under the setup margin to the
# fastest flavour, where each of the cell's pins keeps eco_swap_hold_margin of hold slack, since a
# swap reroutes nothing. repair_timing, whose moves otherwise swap pins, resize and buffer, runs
# only where a path still fails.
proc fastest_flavour {master} {
  if {![regexp {^(DFF|DHL|DLL|ICG|SDF|ASYNC)} $master]
      && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master all base flavour]
      && [[ord::get_db] findMaster ${base}SL] ne "NULL"} {
    return ${base}SL
  }
  return ""
}
proc least_hold_slack {cell} {
  set least 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}
set sped [dict create]
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![dict exists $sped $name] && [fastest_flavour [get_property $cell ref_name]] ne ""} {
        lappend cells $name $cell
      }
    }
    lappend path_cells $cells
  }
  set count [llength $paths]
  unset paths
  set chosen [dict create]
  set slacks [dict create]
  foreach cells $path_cells {
    set best ""
    set best_slack $eco_swap_hold_margin
    foreach {name cell} $cells {
      if {![dict exists $slacks $name]} {
        dict set slacks $name [least_hold_slack $cell]
      }
      if {[dict get $slacks $name] >= $best_slack} {
        set best $cell
        set best_slack [dict get $slacks $name]
      }
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] $best
    }
  }
  dict for {name cell} $chosen {
    set master [get_property $cell ref_name]
    replace_cell $cell [fastest_flavour $master]
    dict set sped $name $master
  }
  puts "ECO: setup swap pass $pass, $count paths under $eco_setup_margin ps of setup,\
    [dict size $chosen] cells swapped to the fastest flavour"
  if {![dict size $chosen]} break
}
puts "ECO: [dict size $sped] cells swapped to the fastest flavour"
if {[dict size $sped]} {
  report_slack "After the setup swaps"
  report_checks -path_delay max -fields {input_pin} -digits 1
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
}
# Insert hold buffers only where the swaps left less than eco_hold_floor; those then get the full
# margin.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < $eco_hold_floor} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
} else {
  puts [format "ECO: hold %.1f ps after the swaps, at least %g ps: no hold buffers" $hold_slack \
    $eco_hold_floor]
}

# Legalise only new and changed cells. Every other placed cell is locked meanwhile, so that its
# routed wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute each net whose pins changed or whose cells moved, and each net that the router left
# with a marker.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]} {
    lappend changed_cells $inst
  }
}
set reroute [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
set marker_nets 0
foreach {match name} [regexp -all -inline {net:(\S+)} $marker_text] {
  set name [string map {\\ {}} $name]
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name 1
    incr marker_nets
  }
}

# Reroute also the nets whose wires on M1 and M2 cross a new or changed cell, because they run
# where the cell's pins now need access. Without them the route of run R2's changes left shorts
# on M2 at the new buffers, against wires that it had to keep.
set bin [expr {2 * $dbu}]
set reach [expr {round(0.1 * $dbu)}]
set cell_bins [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  lassign $area x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend cell_bins $i,$j $area
    }
  }
}
set near_layers {M1 M2}
set neighbours 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {!$near && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni $near_layers} continue
      } elseif {[[$shape getTechLayer] getName] ni $near_layers} {
        continue
      }
      set a [$shape xMin]
      set b [$shape yMin]
      set c [$shape xMax]
      set d [$shape yMax]
      for {set i [expr {$a / $bin}]} {!$near && $i <= $c / $bin} {incr i} {
        for {set j [expr {$b / $bin}]} {!$near && $j <= $d / $bin} {incr j} {
          if {![dict exists $cell_bins $i,$j]} continue
          foreach area [dict get $cell_bins $i,$j] {
            lassign $area x0 y0 x1 y1
            if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
              set near 1
              break
            }
          }
        }
      }
    }
  }
  if {$near} {
    dict set reroute [$net getName] 1
    incr neighbours
  }
}
foreach inst $changed_cells {
  puts "ECO: changed [$inst getName] [[$inst getMaster] getName]"
}
puts "ECO: [llength $changed_cells] new or changed cells, [dict size $reroute] nets to reroute\
  ($marker_nets marker references, $neighbours nets across changed cells)"
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Give the changed nets new guides, and hand them to the route session with their names.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
set names [open $::env(FLOW_ECO_NETS) w]
foreach name [lsort [dict keys $reroute]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $names $name
  }
}
close $names
write_db $::env(FLOW_ECO_REPAIRED)
