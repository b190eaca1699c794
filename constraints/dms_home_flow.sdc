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

# crossings
set crossing_clocks {cclk lclk pclk}
source $constraints_dir/crossings.sdc
