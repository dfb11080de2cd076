# bert_rx: receive-side error detector, one slice of the x16 tester.
# Limits from the specification. Flat block, ASAP7, corners SS (setup and hold),
# TT, FF (hold); 5% OCV is the sign-off default.

kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2                      # static drop per rail

[routing]
top_layer = "M7"                     # signal routing M1-M7

[power]
corner = "SS"                        # the targets' corner, 0.63 V
# assumed macro power for the drop analysis
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_64x64 = 3.0

# Clocks, functional mode. Uncertainty: 10 ps hold, 3% of the period setup.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888                   # 1,125 MHz
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7776                   # 562.5 MHz, edge-aligned with core_clk
uncertainty_ns = [0.010, 0.0534]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9997                   # 1,000 MHz + 300 ppm; 500 MHz is covered
uncertainty_ns = [0.010, 0.0300]

# Clocks, scan shift: every clock port at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY lanes, west: data changes 150 to 450 ps after rx_clk rises at the pin
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.450]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite and interrupt, east: distant fabric
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Trigger matrix, north
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports, shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: one flit per 8 core cycles, in every run that measures it
[[goal]]
figure = "bench_max_cycles_per_flit"
max = 8.0

# Trigger latency: rx capture edge to trig_out, less the lane skew held in the FIFOs,
# worst over the runs (both encodings)
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 17.0

# Outline at RTL freeze: the starting utilization of 48% for the frozen RTL gives a core of
# 152.66 x 246.78 um and, with its margin, a die of 156.98 x 251.10 um (1.6:1, long edge west)
[[goal]]
figure = "die_area_um2"
max = 39418
