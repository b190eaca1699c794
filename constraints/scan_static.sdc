# Scan ports outside shift

# Outside shift the scan ports carry no tester data and only reach the scan inputs at the chain heads or leave
# the chain tails, so they are bounded like static ports, without a hold check. The bounds apply once the flow
# has stitched the chains, since before that the ports connect to no register.
set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
if {[llength $chain_heads]} {
  # Bound the static scan inputs to one cclk period, for the reason above.
  set_max_delay -ignore_clock_latency 952 -from [get_ports {scan_in[*]}]
  # Cut the hold check of the static scan inputs, for the reason above.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Bound the chain tails to the static scan outputs to one cclk period, for the reason above.
  set_max_delay -ignore_clock_latency 952 -to [get_ports {scan_out[*]}]
  # Cut the hold check of the static scan outputs, for the reason above.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
