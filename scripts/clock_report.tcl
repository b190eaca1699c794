# Clock insertion delay and skew

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

set insertion_limit 350.0
set skew_limit 80.0
set corner SS
set modes {func shift capture}
set mode_clocks {func {cclk lclk pclk} shift {tck} capture {cclk lclk tck}}

# The controllers' own state flops and the pclk mux's enable flops sit ahead of the gates, at the
# root of the tree, so they are counted apart and not judged. SRAM clock pins hang on the leaves
# of the register tree and are reported beside it, since the targets are pin to flop.
set root_patterns {u_occ_cclk.* u_occ_lclk.* u_pclk_mux.*}
set flop_clock_pin CLK

# tck's way through each controller: its tck gate and its merge. The budget of each segment at the
# clock tree stage is reported beside it but not judged, since the bars are the two above.
set tck_paths {
  cclk {u_occ_cclk.u_tck_gate.u_icg u_occ_cclk.u_merge.u_or}
  lclk {u_occ_lclk.u_tck_gate.u_icg u_occ_lclk.u_merge.u_or}
  pclk {u_pclk_mux.u_test_gate.u_icg u_pclk_mux.u_merge.u_or}
}
set tck_modes {shift capture}
set tck_budget {gate 55.0 merge 62.0 tree 210.0 total 330.0}

if {![info exists ::env(CLOCK_DB)]} {
  fail "give CLOCK_DB=design.odb, and optionally CLOCK_SPEF=design.spef"
}
set db $::env(CLOCK_DB)
set script [file normalize [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the cell and macro views of the slow corner and the design
proc read_design {} {
  global lib_dir corner db
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_2*.lib*]
  if {[llength $libs] != 15} {
    fail "found [llength $libs] of the 15 cell libraries for $corner in $lib_dir"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_db $db
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Price each net whose rule widens a layer on its wide layers, as the clock tree stage does, since
# the placement estimate prices every clock wire on M5.
proc price_trunks {} {
  set block [ord::get_db_block]
  foreach rule [$block getNonDefaultRules] {
    set wide 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
        continue
      }
      lassign [est::dblayer_wire_rc $layer] resistance capacitance
      set resistance [expr {$resistance * [$layer getWidth] / [$layer_rule getWidth]}]
      foreach scene [sta::scenes] {
        if {[$layer getDirection] eq "HORIZONTAL"} {
          est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
        } else {
          est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
        }
      }
      incr wide
    }
    if {!$wide} {
      continue
    }
    set priced 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        incr priced
      }
    }
    puts "clock report: priced $priced nets of rule [$rule getName] on their wide layers"
    set_wire_rc -clock -layer M5
  }
}

# Find the registers below a net, through the buffers of the tree.
proc tree_registers {net} {
  global flop_clock_pin
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $flop_clock_pin && ![string match ICG* $master_name]} {
        lappend registers [sta::find_pin "[$inst getName]/$flop_clock_pin"]
      } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# measure one mode in a session of its own, since each mode has its own constraints
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  read_design
  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/dms_home_$mode.sdc} message]} {
    fail "constraints/dms_home_$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
    price_trunks
  }
  foreach clock [dict get $mode_clocks $mode] {
    set judged {}
    set roots 0
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set name [get_full_name $pin]
      set root 0
      foreach pattern $root_patterns {
        if {[string match $pattern $name]} {
          set root 1
        }
      }
      if {$root} {
        incr roots
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$mode $clock: no clock arrival at $name"
      }
      if {[get_property $pin lib_pin_name] eq $flop_clock_pin} {
        lappend judged [list $arrival $name]
      } else {
        lappend macros $arrival
      }
    }
    if {![llength $judged]} {
      fail "$mode: $clock reaches no register"
    }
    set judged [lsort -real -index 0 $judged]
    lassign [lindex $judged 0] earliest earliest_pin
    lassign [lindex $judged end] latest latest_pin
    set macro_range -
    if {[llength $macros]} {
      set macro_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts [format "CLOCK %s %s %d %d %d %s %.1f %.1f %s %s" $mode $clock [llength $judged] $roots \
      [llength $macros] $macro_range $earliest $latest $earliest_pin $latest_pin]
  }
  if {$mode in $tck_modes} {
    set block [ord::get_db_block]
    dict for {controller path} $tck_paths {
      lassign $path gate merge
      set gate_input [get_property [get_pins $gate/CLK] arrival_max_rise]
      set merge_output [get_property [get_pins $merge/Y] arrival_max_rise]
      if {![finite $gate_input]} {
        fail "$mode: tck does not reach $gate"
      }
      # Each mode stops one of the two clocks at its gate, so the merge passes tck only where its
      # tck gate's output has an arrival.
      if {![finite [get_property [get_pins $gate/GCLK] arrival_max_rise]]} {
        puts [format "TCK %s %s %.1f - - - - 0" $mode $controller $gate_input]
        continue
      }
      set arrivals {}
      foreach pin [tree_registers [[[$block findInst $merge] findITerm Y] getNet]] {
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} {
          fail "$mode: no tck arrival at [get_full_name $pin] below $merge"
        }
        lappend arrivals [expr {$arrival - $merge_output}]
      }
      if {![llength $arrivals]} {
        fail "$mode: no register below $merge"
      }
      puts [format "TCK %s %s %.1f %.1f %.1f %.1f %.1f %d" $mode $controller $gate_input \
        [expr {$merge_output - $gate_input}] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }
  exit 0
}

# Extract the routed clock nets once for every mode. An unrouted database is timed on the flow's
# placement estimate, with clock wires on M5.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef eq ""} {
  read_db $db
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef [file rootname $db].clock_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    puts "clock report: extracted the routed database into $spef"
  } else {
    puts "clock report: $db is not routed, wires estimated from placement"
  }
}

# measure each mode
set results {}
set segments {}
foreach mode $modes {
  puts "clock report: measuring $mode at $corner"
  set env(CLOCK_MODE) $mode
  set env(CLOCK_SPEF) $spef
  if {[catch {exec openroad -exit -no_init -threads 4 $script 2>@1} output]} {
    puts $output
    fail "the $mode session failed"
  }
  set found 0
  foreach line [split $output "\n"] {
    if {[string match "CLOCK REPORT FAIL*" $line]} {
      fail [string range $line 19 end]
    }
    if {[regexp {^CLOCK (\S+ \S+ \d+ \d+ \d+ \S+ \S+ \S+ \S+ \S+)$} $line -> fields]} {
      lappend results [split $fields]
      incr found
    }
    if {[regexp {^TCK (\S+ \S+ \S+ \S+ \S+ \S+ \S+ \d+)$} $line -> fields]} {
      lappend segments [split $fields]
    }
  }
  if {$found != [llength [dict get $mode_clocks $mode]]} {
    puts $output
    fail "$mode gave $found of [llength [dict get $mode_clocks $mode]] clocks"
  }
}

# judge insertion delay and skew
puts ""
puts "==== clock insertion delay and skew, $corner, late arrivals with derate"
puts [format "%-8s %-5s %9s %6s %12s %9s  %-7s %s" mode clock registers roots "insertion" skew verdict \
  "SRAM pins (ps)"]
set misses 0
foreach result $results {
  lassign $result mode clock count roots macro_count macro_range earliest latest earliest_pin latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr misses
  }
  puts [format "%-8s %-5s %9d %6d %9.1f ps %6.1f ps  %-7s %d at %s" $mode $clock $count $roots $latest $skew \
    $verdict $macro_count $macro_range]
  puts "         earliest $earliest_pin, latest $latest_pin"
}

# give tck's segments, each against its budget
puts ""
puts "==== tck by segment, $corner (ps): pin to tck gate input, through the gate and the merge, and merge"
puts "     output to the registers as least / mean / latest"
puts [format "%-8s %-10s %12s %14s %24s %9s %9s" mode controller "pin to gate" "gate, merge" "tree" registers \
  "in all"]
foreach segment $segments {
  lassign $segment mode controller gate_input through least mean latest count
  if {$through eq "-"} {
    puts [format "%-8s %-10s %12.1f %14s %24s %9s %9s" $mode $controller $gate_input "stopped" - - -]
    continue
  }
  set total [expr {$gate_input + $through + $latest}]
  set marks {}
  foreach {key value} [list gate $gate_input merge $through tree $latest total $total] {
    if {$value > [dict get $tck_budget $key]} {
      lappend marks "$key over [dict get $tck_budget $key]"
    }
  }
  puts [format "%-8s %-10s %12.1f %14.1f %24s %9d %9.1f  %s" $mode $controller $gate_input $through \
    [format "%.1f / %.1f / %.1f" $least $mean $latest] $count $total \
    [expr {[llength $marks] ? [join $marks ", "] : "within budget"}]]
}
if {![llength $segments]} {
  fail "no tck segment was measured"
}

if {$misses} {
  fail "$misses of [llength $results] clocks over $insertion_limit ps insertion or $skew_limit ps skew"
}
puts "CLOCK REPORT PASS: [llength $results] clocks within $insertion_limit ps insertion and $skew_limit ps skew"
