# Capture-mode timing per domain

proc fail {message} {
  puts "CAPTURE REPORT FAIL: $message"
  exit 1
}

set_thread_count 4

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/dms_home_capture.sdc"}]
set path_count [expr {[info exists ::env(CAPTURE_PATHS)] ? $::env(CAPTURE_PATHS) : 5}]

# read the cell and macro views of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
if {![llength $libs]} {
  fail "no Liberty files for corner $corner in $lib_dir"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
puts "capture report: read [llength $libs] cell libraries and 2 macro views for $corner"

# read the design
if {[info exists ::env(CAPTURE_DB)]} {
  read_db $::env(CAPTURE_DB)
  puts "capture report: database $::env(CAPTURE_DB)"
} elseif {[info exists ::env(CAPTURE_NETLIST)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_verilog $::env(CAPTURE_NETLIST)
  link_design dms_home
  puts "capture report: netlist $::env(CAPTURE_NETLIST)"
} else {
  fail "give CAPTURE_DB=design.odb, or CAPTURE_NETLIST=design.v with CAPTURE_SPEF=design.spef, and optionally CORNER, CAPTURE_SDC, CAPTURE_PATHS"
}
if {[info exists ::env(CAPTURE_SPEF)]} {
  read_spef $::env(CAPTURE_SPEF)
  set ::clock_tree_built 1
  puts "capture report: parasitics $::env(CAPTURE_SPEF), clocks propagated"
} else {
  puts "capture report: no parasitics, clocks ideal unless the database holds a tree"
}

# read the capture constraints
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
puts "capture report: constraints $sdc"

# check that tck reaches no register of a fast domain
foreach clock {cclk lclk} {
  set slow {}
  foreach register [all_registers -cells -clock [get_clocks tck]] {
    dict set slow [get_full_name $register] 1
  }
  set fast {}
  set both {}
  foreach register [all_registers -cells -clock [get_clocks $clock]] {
    lappend fast [get_full_name $register]
    if {[dict exists $slow [get_full_name $register]]} {
      lappend both [get_full_name $register]
    }
  }
  if {![llength $fast]} {
    fail "$clock reaches no register"
  }
  if {[llength $both]} {
    fail "tck also clocks [llength $both] registers of $clock, for example [lindex $both 0]"
  }
  puts "capture report: $clock clocks [llength $fast] registers, none of them on tck"
}

# Report each domain on its own: the fast domains, and the pclk domain, which tck clocks in
# capture mode.
set results {}
foreach clock {cclk lclk tck} {
  foreach {check delay} {setup max hold min} {
    puts ""
    puts "==== $clock $check, $corner"
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] \
      -path_delay $delay -group_path_count $path_count -sort_by_slack]
    if {![llength $paths]} {
      fail "no $check path from $clock to $clock"
    }
    set worst [get_property [lindex $paths 0] slack]
    report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} -digits 1
    lappend results [list $clock $check $worst [llength $paths]]
  }
}

# summarise
puts ""
puts "==== capture mode, $corner"
puts [format "%-6s %-6s %12s %6s" clock check "slack (ps)" paths]
set negative 0
foreach result $results {
  lassign $result clock check worst count
  puts [format "%-6s %-6s %12.1f %6d" $clock $check $worst $count]
  if {$worst < 0} {
    incr negative
  }
}
puts "CAPTURE REPORT DONE: $negative of [llength $results] sections with negative slack"
