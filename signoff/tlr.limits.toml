# Damietta-TLR: the specification's limits for the block level tlr
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is the ceiling
cells = 100000

[limits]
# 3% of the supply at 1.25 times power-virus power; static drop scales with current
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram7_64x28 = 1.0

# core clock, seven cycles per 156.25 MHz flit
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.027]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# ingress from the link layer
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# egress to the switch core
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained rate, from the bench's workload run
[[goal]]
figure = "bench_cycles_per_flit"
max = 7.0

# first beat out within 12 cycles, over every run that prints it
[[goal]]
figure = "bench_max_first_beat_latency"
max = 12

# outline frozen at RTL freeze: 46% utilization, 5:1, die 462.888 x 95.040 um
[[goal]]
figure = "die_area_um2"
max = 43993
