# Sign-off configuration of bert_rx release 1.1, the errored-lanes ECO on release 1.0's routed database
include = "signoff/bert_rx.limits.toml"
design = "eco/errored_lanes/design.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 3

[files]
synth = "build/eco/flow/synth/bert_rx.v"
def = "build/eco/flow/final/bert_rx.def"
gds = "build/eco/flow/final/bert_rx.gds"

# Everything of release 1.0 stays but the four tie cells: ports, pins, outline, clock trees and the place
# of every other cell. The ECO also takes out the fill cells where its new cells go, which the placement
# item does not count. The list below is the ECO's own record of the cells it removed, and
# eco/errored_lanes/removed_cells.py fails the build when the two differ.
[frozen]
start = "build/flow/final/bert_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the tie cells on log SRAM data pins 53 to 56 make way for the errored-lanes gates, which drive those pins"
# removed cells
except = [
  "_093903_",
  "u_error_log.u_log_high.u_ram_4666",
  "u_error_log.u_log_high.u_ram_4667",
  "u_error_log.u_log_high.u_ram_4668",
]

# The change moves no cell of release 1.0, and adds at most twice the 84 gates of its logic in the patched
# synthesis (168) plus its repair: a buffer on each of the eight half-lane results that cross the block
# and five hold buffers at each of the four log SRAM data pins it drives (28).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 196

[[mode]]
name = "func"
sdc = ["constraints/bert_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert_rx_shift.sdc"]

# macro models written from the kit's LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Ports the locked limits leave without a driver, load or shift-mode budget. The
# specification states budgets for the functional mode only; in shift mode the same
# budgets hold against the mean clock arrival, and clock, reset and scan ports are
# driven like the others.
[[timing.port]]
name = "*clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.150, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In functional mode the chain ports keep the share of the period that shift mode gives them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 30]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and window word is 32 bits at a word-aligned address, so byte address bits 1:0 select nothing"

# crossings between each lane clock and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front.wr_gray", "g_lane[*].u_front.flush_req", "g_lane[*].u_front.heartbeat", "g_lane[*].u_front.overflow_flag", "g_lane[*].u_fifo.rd_gray", "g_lane[*].u_fifo.flush_ack"]
reason = "Gray-coded FIFO pointers change one bit a step, and the recovery request, acknowledge, heartbeat and overflow flag are levels held for many cycles of the receiving clock; each passes a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_reset.reset_stage2", "u_core_reset.reset_stage2"]
reason = "a domain's asynchronous reset flag, seen by the other side of its crossing through a two-flop sync_cell"

# reset ports
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
reason = "each reset port enters only reset synchronizers, which assert asynchronously and release after two flops"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode the reset ports reach the pipeline flops and the other domains' reset flags directly; the tester holds them steady while it shifts"
