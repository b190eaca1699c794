# Scan ports outside shift

# Bound scan_in and scan_out as static inputs and outputs, without a hold check, because outside shift they carry
# no tester data and only reach or leave the scan inputs of the chain ends.
set_max_delay -ignore_clock_latency 952 -from [get_ports {scan_in[*]}]
# Cut the hold check of the static scan inputs, for the reason above.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound the chain ends to scan_out as static outputs, for the reason above.
set_max_delay -ignore_clock_latency 952 -to [get_ports {scan_out[*]}]
# Cut the hold check of the static scan outputs, for the reason above.
set_false_path -hold -to [get_ports {scan_out[*]}]
