# Gray pointer bus skew

# Run as CHECK_DB=DATABASE openroad -exit -no_init scripts/gray_skew.tcl, with GRAY_LIMIT in ps
# (default 952, one cclk period), GRAY_MODES (default func shift capture), GRAY_SPEF for
# extracted parasitics and GRAY_CLOCKS=ideal or propagated to override the clock tree test.
# Any bus over the limit, a missing bus or bit, or an error exits with status 1, as a limit of
# 1 ps shows (GRAY_LIMIT=1). A copy of the placed database with 20 delay cells (HB4xp67) put
# before the D of one first stage failed too, at 2,240 ps of skew.

proc fail {message} {
  puts "GRAY SKEW FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/db/3_detail_place.odb"}]
set limit [expr {[info exists ::env(GRAY_LIMIT)] ? $::env(GRAY_LIMIT) : 952}]
set modes [expr {[info exists ::env(GRAY_MODES)] ? $::env(GRAY_MODES) : {func shift capture}}]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# Run each mode in a session of its own, because constraints read into one session add up.
if {![info exists ::env(GRAY_MODE)]} {
  set failed {}
  foreach mode $modes {
    set ::env(GRAY_MODE) $mode
    puts "gray skew: mode $mode"
    set status [catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(gray skew|GRAY SKEW|  \S|Error|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {$status != 0 || ![regexp -line "^gray skew: $mode passes" $output]} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    puts "GRAY SKEW FAIL: in mode [join $failed {, }]"
    exit 1
  }
  puts "GRAY SKEW PASS: every pointer bus within $limit ps in [join $modes {, }]"
  exit 0
}
set mode $::env(GRAY_MODE)
set_thread_count 4

# read the slow corner and the database
if {[catch {
  source $root/flow/settings.tcl
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $database
} message]} {
  fail "reading $database: $message"
}
set block [ord::get_db_block]
puts "gray skew: read $database at SS, limit $limit ps"

# Find the first stages of the pointer synchronisers, one bus per FIFO direction and port
set buses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(g_ingress|g_reply)\\?\[(\d+)\\?\]\.u_(ingress|egress)\.u_sync_(read|write)\.stage_first\\?\[(\d+)\\?\]} \
      $name -> generate port unit pointer bit]} {
    dict set buses "$unit $port $pointer" $bit $name
  }
}
set expected [dict create ingress 7 egress 5]
foreach unit {ingress egress} {
  foreach port {0 1 2 3} {
    foreach pointer {write read} {
      set key "$unit $port $pointer"
      set width [dict get $expected $unit]
      if {![dict exists $buses $key] || [dict size [dict get $buses $key]] != $width} {
        fail "$unit $port $pointer pointer: [expr {[dict exists $buses $key] ? [dict size [dict get $buses $key]] : 0}] first stages found, $width expected"
      }
    }
  }
}
puts "gray skew: [dict size $buses] pointer buses into their synchronisers"

# Decide whether the clocks are ideal: before the tree, a clock net drives thousands of sinks.
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
    set largest [expr {max($largest, [$net getITermCount])}]
  }
}
set clocks [expr {[info exists ::env(GRAY_CLOCKS)] ? $::env(GRAY_CLOCKS) : ($largest > 500 ? "ideal" : "propagated")}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
puts "gray skew: $clocks clocks (largest clock net $largest pins)"

# Follow a clock net back through buffers, inverters and clock gates to the cell or port that
# drives it, so that flops can be told apart by clock domain in every mode.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return NULL
}

# The source flops of a first stage are the flops in its fan-in that another clock drives.
set sources [dict create]
dict for {key bits} $buses {
  dict for {bit name} $bits {
    set own [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    set found {}
    foreach start [get_fanin -to [sta::find_pin $name/D] -startpoints_only -flat -trace_arcs all] {
      set inst [sta::sta_to_db_inst [$start instance]]
      if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" &&
          [clock_root [[$inst findITerm CLK] getNet]] ne $own} {
        lappend found [$start instance]
      }
    }
    if {[llength $found] != 1} {
      fail "[lindex $key 0] port [lindex $key 1] [lindex $key 2] pointer bit $bit: [llength $found] source flops in another clock domain"
    }
    dict set sources $key $bit [lindex $found 0]
  }
}
puts "gray skew: one source flop of the other clock domain for every bit"

# parasitics
if {[catch {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  if {[info exists ::env(GRAY_SPEF)]} {
    read_spef $::env(GRAY_SPEF)
    puts "gray skew: parasitics from $::env(GRAY_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "gray skew: parasitics estimated from placement"
  }
} message]} {
  fail "parasitics: $message"
}

# Measure each bus. Each bit's arrival is the latest at its first stage's D from the pointer flop
# of the other clock. With a clock tree it is taken less the first stage's clock arrival, so that
# the tree's skew between the first stages counts too. Ideal clocks have no latency, although
# STA still carries an arrival along the clock nets.
set sdc $root/constraints/dms_home_$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
puts "gray skew: constraints $sdc"
set over 0
set untimed 0
set worst ""
foreach key [lsort [dict keys $buses]] {
  lassign $key unit port pointer
  set arrivals {}
  set launches {}
  set captures {}
  dict for {bit name} [dict get $buses $key] {
    set d_pin [sta::find_pin $name/D]
    set clock_pin [sta::find_pin $name/CLK]
    set clock_arrival [expr {$clocks eq "propagated" ? [get_property $clock_pin arrival_max_rise] : 0.0}]
    lappend captures {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    foreach edge {rise fall} {
      set found 0
      set source [dict get $sources $key $bit]
      foreach path [find_timing_paths -from $source -${edge}_to $d_pin -path_delay max] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend arrivals [list [expr {$arrival - $clock_arrival}] $bit $edge]
        lappend launches [get_name [get_property $path startpoint_clock]]
        set found 1
      }
      if {!$found} {
        lappend arrivals [list none $bit $edge]
      }
    }
  }
  set timed [lsearch -all -inline -not -index 0 $arrivals none]
  set missing [expr {[llength $arrivals] - [llength $timed]}]
  set label [format "%-7s port %d %-5s pointer" $unit $port $pointer]
  if {[llength $timed] == 0} {
    incr untimed
    puts "  $label: no timed path from the pointer flops"
    continue
  }
  set timed [lsort -real -index 0 $timed]
  lassign [lindex $timed 0] earliest early_bit early_edge
  lassign [lindex $timed end] latest late_bit late_edge
  set skew [expr {$latest - $earliest}]
  set note ""
  if {$missing > 0} {
    incr untimed
    set note ", $missing bit edges untimed"
  } elseif {$skew > $limit} {
    incr over
    set note ", over the limit"
  }
  if {$worst eq "" || $skew > [lindex $worst 0]} {
    set worst [list $skew $label]
  }
  puts [format "  %s: %d bits, %s to %s, arrivals %.1f (bit %d %s) to %.1f ps (bit %d %s), skew %.1f ps%s" \
    $label [dict size [dict get $buses $key]] [join [lsort -unique $launches] /] [join [lsort -unique $captures] /] \
    $earliest $early_bit $early_edge \
    $latest $late_bit $late_edge $skew $note]
}

# verdict for the mode
if {$worst ne ""} {
  puts [format "gray skew: %s worst %.1f ps, %s" $mode {*}$worst]
}
if {$over > 0 || $untimed > 0} {
  fail "$mode: $over buses over $limit ps, $untimed buses not fully timed"
}
puts "gray skew: $mode passes, [dict size $buses] buses within $limit ps"
