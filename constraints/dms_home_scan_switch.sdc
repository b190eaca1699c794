# Switch between shift and capture

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# clocks
source $constraints_dir/clocks.sdc

# Stop tck in the tck gates of both clock controllers and pclk in the functional gate of the pclk mux, as in
# capture, the state that a fall of scan_en starts. The bound on scan_en below ignores clock latency, so these
# stops only decide which setup and recovery times apply at its endpoints.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_cclk.u_tck_gate.u_icg u_occ_lclk.u_tck_gate.u_icg u_pclk_mux.u_func_gate.u_icg}]

# Hold test_mode high, because scan_en switches between shift and capture only in test mode.
set_case_analysis 1 [get_ports test_mode]

# environment
source $constraints_dir/ports.sdc
source $constraints_dir/derates.sdc

# interfaces
source $constraints_dir/link.sdc
source $constraints_dir/scan_static.sdc
source $constraints_dir/apb_tck.sdc

# scan enable
# Bound every path from the scan_en pin to 700 ps, ignoring clock latency: to the SE pins of the scan flops, the
# tck gates, tck_open and the capture clears of both controllers. The tester rules give no tck edge within 1 ns
# after a scan_en edge, and 700 ps leaves the 300 ps setup uncertainty of tck. Each endpoint then settles before
# the tck edge that samples it, and the clears are released before t0, while the D inputs of their flops still
# hold the reset values.
set_max_delay -ignore_clock_latency 700 -from [get_ports scan_en]
# Cut the hold checks of scan_en, an asynchronous input here. Each capture clear is released while the D input of
# its flop holds the reset value, so its removal time does not matter, and the hold against tck belongs to the
# port budget, which the flow's SDC times.
set_false_path -hold -from [get_ports scan_en]

# crossings
set crossing_clocks {cclk lclk pclk tck}
source $constraints_dir/crossings.sdc
