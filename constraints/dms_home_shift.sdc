# Scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# clocks
source $constraints_dir/clocks.sdc

# Stop cclk and lclk in the fast gates of their clock controllers, and pclk in the functional gate of the pclk
# mux, because in shift test_mode and scan_en hold their enable flops cleared, which STA does not carry through
# a flop. The three clocks then clock only the controllers' own state flops and the mux's enable flop.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_cclk.u_fast_gate.u_icg u_occ_lclk.u_fast_gate.u_icg u_pclk_mux.u_func_gate.u_icg}]

# Hold test_mode high so that tck reaches every flop through the controllers and the pclk mux.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# environment
source $constraints_dir/ports.sdc
source $constraints_dir/derates.sdc

# interfaces
source $constraints_dir/scan.sdc

# time the other ports on tck, on which the tester drives and strobes them during shift
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 4000 [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*] apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*] apb_prdata[*] apb_pready apb_pslverr}]

# crossings
set crossing_clocks {cclk lclk pclk tck}
source $constraints_dir/crossings.sdc
