# Sign-off configuration of bert_rx release 2.0.2, release 2.0.1 with two mends for core_clk pauses, laid
# out again on the 2.0 outline
include = "signoff/bert_rx.limits.toml"
design = "eco/pause_fixes/design.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 3

[files]
synth = "build/pause/flow/synth/bert_rx.v"
def = "build/flow_2_0_2/final/bert_rx.def"
gds = "build/flow_2_0_2/final/bert_rx.gds"

# The 2.0 outline
[[goal]]
figure = "die_area_um2"
max = 32000

# Faults in the errored-lanes logic, the four port mends and the two pause mends. Each patch is planted in
# the patched copy under build/pause/src, because that copy is what the bench reads. The errors run's lane files are about 2 MB each, and the
# sign-off leaves built files of over 1 MB out of its copies of the project unless a fault needs them.
[[fault]]
name = "errored_lanes_release_1_0"
patch = "tests/faults/pause_errored_lanes_release_1_0.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "errored_lanes_swapped"
patch = "tests/faults/pause_errored_lanes_swapped.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "errored_lanes_last_half"
patch = "tests/faults/pause_errored_lanes_last_half.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "record_bit_313_set"
patch = "tests/faults/pause_record_bit_313_set.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "staging_no_reset"
patch = "tests/faults/pause_staging_no_reset.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "decoder_offset_late"
patch = "tests/faults/pause_decoder_offset_late.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "command_unheld"
patch = "tests/faults/pause_command_unheld.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "events_unmasked"
patch = "tests/faults/pause_events_unmasked.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "window_unwaited"
patch = "tests/faults/pause_window_unwaited.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "snapshot_early"
patch = "tests/faults/pause_snapshot_early.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "command_seen_early"
patch = "tests/faults/pause_command_seen_early.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "ctrl_unheld"
patch = "tests/faults/pause_ctrl_unheld.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "ctrl_no_flush"
patch = "tests/faults/pause_ctrl_no_flush.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "arm_accepted_in_reset"
patch = "tests/faults/pause_arm_accepted_in_reset.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "command_any_line"
patch = "tests/faults/pause_command_any_line.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

[[fault]]
name = "ctrl_retry_ignored"
patch = "tests/faults/pause_ctrl_retry_ignored.patch"
fails = "bench"
needs = ["build/pause/src/tests/cases/errors/lane*.hex"]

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
