# Clock-domain crossings

foreach launch $crossing_clocks {
  set capture [lsearch -all -inline -not -exact $crossing_clocks $launch]
  # Bound every crossing from this clock to the other clocks of the mode to one cclk period, ignoring clock
  # latency, so that the bits of a Gray pointer bus reach their synchronisers within one cclk period of each other.
  set_max_delay -ignore_clock_latency 952 -from [get_clocks $launch] -to [get_clocks $capture]
  # Cut the hold check of these crossings because the clocks have no phase relation and every bit is received
  # by a synchroniser or is held data qualified by one.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Bound the raw resets like a crossing because each is asserted asynchronously into its reset synchroniser.
set_max_delay -ignore_clock_latency 952 -from [get_ports {cclk_rst_n lclk_rst_n pclk_rst_n}]
# Cut the hold check of the raw resets because the synchroniser releases them on its own clock.
set_false_path -hold -from [get_ports {cclk_rst_n lclk_rst_n pclk_rst_n}]
