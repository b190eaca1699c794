# Power grid

source [file join [file dirname [info script]] open.tcl]

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 over cells and macros, and a mesh on M8 and M9 that is fed
# at its M9 pins. M6 and M7 are left to signals, the clock trunks and the stacks from M5 to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3

# Lay every M8 strap of the mesh here, each with its stacks down to M5, so that routing leaves room
# for them. With one stack strap of each rail in 20 um, the M5 straps carried the port logic in the
# macro channels and under the notch edge up to 20 um, and static drop reached 5.5%.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts, because pdngen's default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# join the macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $fifo_master] \
  -orient $macro_orients -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DB_OUT)
