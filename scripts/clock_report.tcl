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

# measure one mode in a session of its own, since each mode has its own constraints
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  read_design
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/dms_home_$mode.sdc} message]} {
    fail "constraints/dms_home_$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]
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
if {$misses} {
  fail "$misses of [llength $results] clocks over $insertion_limit ps insertion or $skew_limit ps skew"
}
puts "CLOCK REPORT PASS: [llength $results] clocks within $insertion_limit ps insertion and $skew_limit ps skew"
