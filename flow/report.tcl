# Placed timing report and picture

source [file join [file dirname [info script]] open.tcl]
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)

# summary and worst paths at the slow corner
sta::redirect_file_begin $reports/placed_timing.rpt
puts "Placed timing at SS with ideal clocks"
report_worst_slack -max
report_tns
foreach clock {cclk lclk pclk tck} {
  puts "\nWorst paths captured by $clock"
  report_checks -path_delay max -group_path_count 5 -format end -path_group $clock
}
puts "\nWorst path"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# The grant path from the window entries to the banks farthest away passes the scheduler's
# candidate and issue registers, so its stages are reported from the entries and into the
# input registers of banks 7 and 15.
set window_flops {}
set bank_pins [dict create 7 {} 15 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match u_window.entry_* $name]} {
    lappend window_flops [sta::find_instance $name]
  }
  if {[regexp {^g_bank\\?\[(7|15)\\?\]\.u_bank\.access_} $name -> index]} {
    dict lappend bank_pins $index [sta::find_pin $name/D]
  }
}
sta::redirect_file_begin $reports/placed_banks.rpt
puts "Worst paths from the window entries"
report_checks -path_delay max -from $window_flops -path_group cclk -group_path_count 3 -fields {slew cap fanout} -digits 1
dict for {index pins} $bank_pins {
  puts "\nWorst paths into the input registers of bank $index"
  report_checks -path_delay max -to $pins -path_group cclk -group_path_count 3 -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# Report where each unit's registers were placed: their mean and the span of the middle 80% in x
# and y, since the flattened logic between them keeps no unit name.
sta::redirect_file_begin $reports/placed_units.rpt
puts [format "%-12s %8s %18s %18s %18s" unit registers "mean (um)" "x, middle 80%" "y, middle 80%"]
foreach prefix {u_window u_scheduler u_xbar_rsp g_ingress g_reply g_bank u_apb u_occ} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ![string match $prefix* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  set count [llength $xs]
  if {$count == 0} {
    error "No registers of $prefix in the placed design"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * $count)}]
  set high [expr {int(0.9 * $count)}]
  puts [format "%-12s %8d %8.1f, %7.1f %8.1f to %7.1f %8.1f to %7.1f" $prefix $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
sta::redirect_file_end

# picture of the placed block
write_def $reports/placed.def
exec klayout -zz -r [file join [file dirname [info script]] picture.py] \
  -rd design=$reports/placed.def -rd png=$reports/placed.png \
  -rd lefs=[join [glob $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef] ,] >@ stdout 2>@ stderr
