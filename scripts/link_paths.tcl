# Placed paths of the window links

source [file join [file dirname [info script]] .. flow open.tcl]
estimate_parasitics -placement

# find the ready flags, the link flops and the registered compare
set ready {}
set links {}
set compare {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match u_window.read_ready_q* $name] || [string match u_window.write_ready_q* $name]} {
    lappend ready [sta::find_pin $name/D]
  }
  if {[string match u_window.g_address_order.entry_before_q* $name] ||
      [string match u_window.g_address_order.entry_after_q* $name]} {
    lappend links [sta::find_instance $name]
  }
  if {[string match u_window.g_address_order.s3_* $name]} {
    lappend compare [sta::find_pin $name/D]
  }
}
puts "link paths: [llength $ready] ready flag pins, [llength $links] link flops, [llength $compare] compare registers"

# Stop when the window has no links, since every report below would then be empty.
if {[llength $links] == 0 || [llength $compare] == 0} {
  puts "LINK PATHS FAIL (no link flops in [file tail $::env(FLOW_DB_IN)])"
  exit 1
}

# report the worst paths of each group
puts "\nInto the ready flags"
report_checks -path_delay max -to $ready -format end -group_path_count 3
puts "\nFrom the link flops"
report_checks -path_delay max -from $links -format end -group_path_count 3
puts "\nInto the registered compare of the older and newer entries"
report_checks -path_delay max -to $compare -format end -group_path_count 3
