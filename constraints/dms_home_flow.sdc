# Implementation flow, every mode at once

# Find the shared files beside this one, or beside the original when the flow reads a copy from its results.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/clocks.sdc]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source /opt/signoff/sdc.tcl

# clocks
# The flow takes its synthesis target from the first period written in this file, the core clock at -period 952
source $constraints_dir/clocks.sdc

# Keep tck apart from the functional clocks because the clock controllers and the pclk mux pass either tck or the
# functional clock to a register, never both. test_mode and scan_en stay free, so shift paths are repaired too.
set_clock_groups -logically_exclusive -group [get_clocks tck] -group [get_clocks {cclk lclk pclk}]

# environment
source $constraints_dir/ports.sdc
source $constraints_dir/derates.sdc

# interfaces
source $constraints_dir/link.sdc
source $constraints_dir/apb.sdc
source $constraints_dir/scan.sdc
# Time scan_en once more from the falling tck edge, 1 ns ahead of the next rising one, so that repair keeps the
# scan enable tree within the gap that the tester rules give after a scan_en edge, which sign-off bounds in the
# scan_switch mode.
set_input_delay {*}[at_mean_arrival tck] -clock_fall -max 4000 -add_delay [get_ports scan_en]

# Time the functional ports on tck as well, as shift mode does, so that hold repair sees the paths
# from the tester's tck strobe to the registers of every tree. Without them run R2 missed hold in
# shift at FF by 8.5 ps on 27 link inputs.
set outside [at_mean_arrival tck]
set functional_inputs [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 -add_delay $functional_inputs
set_input_delay {*}$outside -min 0 -add_delay $functional_inputs
set_output_delay {*}$outside -max 4000 -add_delay $functional_outputs
set_output_delay {*}$outside -min 0 -add_delay $functional_outputs

# crossings
set crossing_clocks {cclk lclk pclk}
source $constraints_dir/crossings.sdc
