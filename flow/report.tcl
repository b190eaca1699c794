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

# Window entries to the input registers of the two farthest banks
set window_flops {}
set bank_flops [dict create 7 {} 15 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match u_window.entry_* $name]} {
    lappend window_flops [sta::find_instance $name]
  }
  if {[regexp {^g_bank\\?\[(7|15)\\?\]\.u_bank\.access_} $name -> index]} {
    dict lappend bank_flops $index [sta::find_instance $name]
  }
}
sta::redirect_file_begin $reports/placed_banks.rpt
dict for {index flops} $bank_flops {
  puts "\nWindow entries to the input registers of bank $index"
  if {[llength $window_flops] == 0 || [llength $flops] == 0} {
    puts "No window or bank $index registers found"
    continue
  }
  report_checks -path_delay max -from $window_flops -to $flops -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# picture of the placed block
write_def $reports/placed.def
exec klayout -zz -r [file join [file dirname [info script]] picture.py] \
  -rd design=$reports/placed.def -rd png=$reports/placed.png \
  -rd lefs=[join [glob $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef] ,] >@ stdout 2>@ stderr
