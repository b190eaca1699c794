# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# clocks
source $constraints_dir/clocks.sdc
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold test_mode low so that the pclk mux passes pclk and the controllers pass their fast clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the scan inputs of every flop are idle in functional mode.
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
