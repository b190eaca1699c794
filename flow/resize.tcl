# Design repair

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# buffer the ports, then repair slew, capacitance and fanout
buffer_ports
repair_design

# give each tie load a tie cell of its own nearby
foreach {cell pin} $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# Repair setup at placement already, so the placed timing shows what the RTL and the floorplan
# give rather than the unsized netlist.
repair_timing -setup -setup_margin $setup_margin
report_floating_nets
report_worst_slack -max
report_tns

write_db $::env(FLOW_DB_OUT)
