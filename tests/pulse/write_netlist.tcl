# Netlist of a final database

read_db $::env(PULSE_DB)
write_verilog $::env(PULSE_NETLIST)
puts "pulse: netlist written to $::env(PULSE_NETLIST)"
