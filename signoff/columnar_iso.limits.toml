# COLUMNAR-ISO sign-off limits, from the specification.
# Modes: func (functional), scan_shift (scan shift at 100 MHz), bist (at-speed memory BIST).
# Clocks: clk (core, 1.0 GHz) and axi_clk (AXI4-Lite, 500 MHz, synchronous 2:1 from the same root).

kind = "block"
kit = "asap7"
cells = 84000                      # ceiling: twice the planned size of about 42,000 cells, since synthesis settings alone move a count by half

[limits]
ir_drop_pct = 3                    # static drop per rail, macros at 1.5 mW each

[routing]
top_layer = "M7"                   # signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5   # estimate from the abstract SRAM model

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream ports, north edge
[[timing.port]]
name = ["obj_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["vtx_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.4]

# AXI4-Lite, west edge
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port in every mode (resets, test and scan pins), and all ports in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput, latency and BIST length, from the bench's FIGURE lines
[[goal]]
figure = "bench_event_interval_cycles"
max = 450

[[goal]]
figure = "bench_latency_cycles"
max = 410

[[goal]]
figure = "bench_result_gap_cycles"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 1999

# Outline fixed at RTL freeze: the 2:1 die of 216.00 x 108.00 um that 46% starting utilization gave
[[goal]]
figure = "die_area_um2"
max = 23328
