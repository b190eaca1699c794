# At-speed capture mode

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# clocks
source $constraints_dir/clocks.sdc

# Stop tck in the tck gate of each clock controller. The gate closes when scan_en falls and opens again only
# when scan_en rises, so the tck pulse that captures the pclk domain never reaches a cclk or lclk flop, but STA
# cannot see the gate's latch and would time every fast flop on tck as well.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_cclk.u_tck_gate.u_icg u_occ_lclk.u_tck_gate.u_icg}]
# Stop pclk in the functional gate of the pclk mux because test_mode holds its enable flop cleared, which STA
# does not carry through a flop. pclk then clocks only that enable flop, and tck times the pclk domain.
set_disable_timing -from CLK -to GCLK [get_cells u_pclk_mux.u_func_gate.u_icg]

# Hold test_mode high so that the clock controllers run their capture sequence and the pclk mux passes tck.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# environment
source $constraints_dir/ports.sdc
source $constraints_dir/derates.sdc

# interfaces
source $constraints_dir/link.sdc
source $constraints_dir/scan_static.sdc
source $constraints_dir/apb_tck.sdc

# crossings
set crossing_clocks {cclk lclk pclk tck}
source $constraints_dir/crossings.sdc
