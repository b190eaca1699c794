# Dunkery-DMS home node: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned size of about 145,000 cells, which replaces the first estimate of
# 50,000 now that every unit is at full size and the window meets the throughput
cells = 290000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.0

[timing]
# crossings: Gray pointer skew within one cclk period
max_delay_ns = 0.952

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "cclk"
modes = ["func", "capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.0286]

[[timing.clock]]
name = "lclk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# link ports on lclk
[[timing.port]]
name = ["link*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan: 40% of the tck period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test inputs
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: requests accepted per lclk cycle without bank conflict, on reads, writes and a mix
[[goal]]
figure = "bench_requests_per_cycle"
min = 4.0

[[goal]]
figure = "bench_requests_per_cycle_writes"
min = 4.0

[[goal]]
figure = "bench_requests_per_cycle_mixed"
min = 4.0

# outline: the 274.32 um square bounding box of the L, whose arms hold the cells, scan flops and
# macros of the window that sustains four requests per cycle at 52% utilisation around the link
# controller's unchanged 132.84 um square notch
[[goal]]
figure = "die_area_um2"
max = 75252
