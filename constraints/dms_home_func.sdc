# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# clocks
source $constraints_dir/clocks.sdc

# Stop tck in the tck gates of both clock controllers and of the pclk mux, because test_mode holds their enable
# flops cleared and STA does not carry that constant through a flop. tck then clocks only those enable flops.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_cclk.u_tck_gate.u_icg u_occ_lclk.u_tck_gate.u_icg u_pclk_mux.u_test_gate.u_icg}]

# Hold test_mode low, the functional setting of the clock controllers, the pclk mux and the reset synchronisers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# environment
source $constraints_dir/ports.sdc
source $constraints_dir/derates.sdc

# interfaces
source $constraints_dir/link.sdc
source $constraints_dir/apb.sdc
source $constraints_dir/scan_static.sdc

# crossings
set crossing_clocks {cclk lclk pclk tck}
source $constraints_dir/crossings.sdc
