# Dunkery-DMS home node sign-off

include = ["signoff/dms_home.limits.toml", "signoff/dms_home.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/dms_home/base/1_2_yosys.v"
odb = "build/flow/db/6_final.odb"
gds = "build/flow/final/dms_home.gds"

# test-mode bench: shift and capture through the clock controllers
[[extra_bench]]
top = "dms_home_scan_tb"
files = ["model/dms_model.sv", "tb/dms_home_scan_tb.sv"]
plusargs = ["+test=scan"]

# macros, with views whose power is only [power] macro_mw (make macro-views)
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = "build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = "build/macros/fakeregfile_64x64.lib"

# modes, one SDC each; func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/dms_home_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_home_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dms_home_capture.sdc"]

[[mode]]
name = "scan_switch"
sdc = ["constraints/dms_home_scan_switch.sdc"]

# clocks that run in a mode beyond the specification's list: each clocks only the enable
# flops of the clock gates that the mode holds closed
[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "cclk"
modes = ["shift"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.0286]

[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture", "scan_switch"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks of the switch between shift and capture, which is clocked as capture
[[timing.clock]]
name = "cclk"
modes = ["scan_switch"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.0286]

[[timing.clock]]
name = "lclk"
modes = ["scan_switch"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["scan_switch"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# link and APB ports in shift, driven and strobed by the tester on tck like the scan ports
[[timing.port]]
name = ["link*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# link ports in the switch, as in capture
[[timing.port]]
name = ["link*"]
modes = ["scan_switch"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# APB in capture and in the switch, on tck, which clocks the register file there
[[timing.port]]
name = ["apb_*"]
modes = ["capture", "scan_switch"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# raw resets, in functional mode only: test_mode blocks them at their synchronisers
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously into its dms_reset_sync and released on its own clock"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_ingress*u_ingress*write_*", "g_ingress*u_ingress*read_*", "g_reply*u_egress*write_*", "g_reply*u_egress*read_*"]
gated_by = ["u_reset*cclk_release_datapath", "u_reset*lclk_release_datapath", "u_reset*cclk_running", "u_reset*lclk_running"]
reason = "Gray-coded FIFO pointers into two-flop dms_sync synchronisers, cleared by the synchronised datapath resets; synthesis may keep the top Gray bit in the binary pointer register, which holds the same value"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["g_reply*u_egress*storage"]
reason = "egress FIFO words are written in cclk before the Gray write pointer moves, and read in lclk only at places that the synchronised pointer shows full"

# priority order and counter snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*order_request", "u_apb*snapshot_request", "u_apb*order_ack", "u_apb*snapshot_ack", "u_apb*order_valid"]
gated_by = ["u_reset*cclk_release_datapath", "u_reset*cclk_running"]
reason = "request and acknowledge levels of the priority and snapshot handshakes, each into a two-flop dms_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb*order_data", "u_apb*counter_hold"]
reason = "the priority order and the counter copy are held stable from before the request until the acknowledge, and are loaded only on the synchronised request or acknowledge"

# reset status and STATUS bits
[[crossing]]
scheme = "synchroniser"
from = ["u_reset*cclk_*", "u_reset*lclk_*"]
reason = "reset sequencer levels that change once per reset (each datapath out of reset), read by the other domain and in STATUS through two-flop dms_sync; synthesis names them after either the release flop or the running output"

# clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["u_occ_*tck_open"]
reason = "the falling-tck record that the tck gate is closed, synchronised into each fast clock before its fast gate opens; synthesis may share one such flop between the two controllers"

# static test input
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test or functional session, and changes only with scan_en high and tck held low"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "outside shift the scan inputs reach only the scan inputs of the chain heads, which scan_en low leaves unselected"

# scan stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 17 chains after global placement; scan_en low selects the functional inputs"

# ports that the interface fixes (doc/interface.rst, Flits and Registers)
[[allow]]
what = "constant_output"
names = ["link*_rsp_flit[0]"]
reason = "a reply flit's opcode field [1:0] is always 1 (read reply), so bit 0 is always 1"

[[allow]]
what = "constant_output"
names = [
  "link*_rsp_flit[1]", "link*_rsp_flit[2]", "link*_rsp_flit[3]", "link*_rsp_flit[4]",
  "link*_rsp_flit[5]", "link*_rsp_flit[6]", "link*_rsp_flit[7]", "link*_rsp_flit[8]",
  "link*_rsp_flit[9]", "link*_rsp_flit[10]", "link*_rsp_flit[11]", "link*_rsp_flit[12]",
  "link*_rsp_flit[13]", "link*_rsp_flit[14]", "link*_rsp_flit[15]", "link*_rsp_flit[44]",
  "link*_rsp_flit[45]", "link*_rsp_flit[46]", "link*_rsp_flit[47]", "link*_rsp_flit[48]",
  "link*_rsp_flit[49]", "link*_rsp_flit[50]", "link*_rsp_flit[51]", "link*_rsp_flit[52]",
  "link*_rsp_flit[53]", "link*_rsp_flit[54]", "link*_rsp_flit[55]", "link*_rsp_flit[56]",
  "link*_rsp_flit[57]", "link*_rsp_flit[58]", "link*_rsp_flit[59]", "link*_rsp_flit[60]",
  "link*_rsp_flit[61]", "link*_rsp_flit[62]", "link*_rsp_flit[63]"
]
reason = "reply flit bit [1] (opcode high bit), [15:2] and [63:44] (zero fields) are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and apb_paddr[1:0] is ignored"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "only PRIORITY[7:0] and SNAPSHOT[0] are writable, so apb_pwdata[31:8] is never read"

[[allow]]
what = "unread_input"
names = [
  "link*_req_flit[3]", "link*_req_flit[4]", "link*_req_flit[5]", "link*_req_flit[6]",
  "link*_req_flit[7]", "link*_req_flit[8]", "link*_req_flit[9]", "link*_req_flit[10]",
  "link*_req_flit[11]", "link*_req_flit[12]", "link*_req_flit[13]", "link*_req_flit[14]",
  "link*_req_flit[15]", "link*_req_flit[44]", "link*_req_flit[45]", "link*_req_flit[46]",
  "link*_req_flit[47]", "link*_req_flit[48]", "link*_req_flit[49]", "link*_req_flit[50]",
  "link*_req_flit[51]", "link*_req_flit[52]", "link*_req_flit[53]", "link*_req_flit[54]",
  "link*_req_flit[55]", "link*_req_flit[56]", "link*_req_flit[57]", "link*_req_flit[58]",
  "link*_req_flit[59]", "link*_req_flit[60]", "link*_req_flit[61]", "link*_req_flit[62]",
  "link*_req_flit[63]"
]
reason = "request flit bits [15:3] and [63:44] are reserved fields that the block ignores"

# the reset check of test=resets against a window whose writes of A+1 can overtake the older write
[[fault]]
patch = "tests/resets/write_overtakes.patch"
fails = "bench:run/test=resets"

# hand-off views: the copies committed by make handoff-update against those that make handoff builds
[[rebuilt]]
committed = "handoff/lef/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "handoff/liberty/*.lib"
built = "build/handoff/liberty/*.lib"

[[rebuilt]]
committed = "handoff/sdc/*.sdc"
built = "build/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "handoff/pins/*"
built = "build/handoff/pins/*"
