# Global route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# Raise the estimate's M6 and M7 capacitance to what extraction gave on run R1's routed nets,
# because the straps beside those layers add coupling that the platform's table lacks.
foreach {layer capacitance} $route_layer_capacitance {
  set_layer_rc -layer $layer -capacitance $capacitance
}

# Reserve capacity on each signal layer. Without -allow_congestion the router stops on
# overflow, so the stage fails there rather than hand a congested guide on.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_global_route_congestion.rpt -verbose

# repair on the routed estimates
estimate_parasitics -global_routing
report_slack "At global route, before repair"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -verbose
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_hold_derated
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_timing.rpt

# Repair once more on the rerouted estimates. In run R2 the reroute after repair took the stage
# from +27.0 ps to -2.6 ps, and no repair followed it.
estimate_parasitics -global_routing
report_slack "At global route, after the reroute"
repair_timing -setup -setup_margin $route_setup_margin -verbose
repair_hold_derated
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_slack "At global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DB_OUT)
