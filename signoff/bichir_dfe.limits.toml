# BICHIR-DFE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
# 3% of 0.7 V at 1.25 times the power-virus power, judged at 1.0 times that power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
# power-virus run; each SRAM is taken at 3 mW
workload = "test=virus"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# core clock, 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples from the adjacent demux
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# soft outputs
[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# transmit bus between distant neighbours
[[timing.port]]
name = ["txi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["txo_*"]
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 10.0

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode, where only their paths to the scan flops exist
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_lane_cycle"
min = 0.99

# outline fixed at RTL freeze: a 3:2 die of this area around the core sized from 52% utilization
[[goal]]
figure = "die_area_um2"
min = 35020
max = 35030
