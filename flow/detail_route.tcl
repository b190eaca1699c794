# Detailed route

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Rename first, so that the router's rule report and the extraction for the ECO stage use the
# names that the layout keeps.
source [file join [file dirname [info script]] net_names.tcl]
rename_instance_nets $block detail_route

# route on the global router's guides, which the database keeps
if {![grt::have_routes]} {
  error "The database holds no global route"
}
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_detail_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Detailed route left nets unrouted"
}

write_db $::env(FLOW_DB_OUT)
