# ECO detailed route

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set reports $::env(FLOW_REPORTS)

# route the nets that the ECO stage left with guides only
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_eco_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "The ECO route left nets unrouted"
}

write_db $::env(FLOW_DB_OUT)
