# Clocks

# core and link clocks from their PLLs
create_clock -name cclk -period 952 [get_ports cclk]
set_clock_uncertainty -setup 28.6 [get_clocks cclk]
set_clock_uncertainty -hold 8 [get_clocks cclk]

create_clock -name lclk -period 1000 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# tester clock
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
