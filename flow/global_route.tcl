# Global route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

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
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_slack "At global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DB_OUT)
