# Alaotra-BTB, the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned size 48,000 cells; the bar is twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

[timing]
# every crossing between clk and hclk, and every asynchronous input, within one core period
max_delay_ns = 1.072

# core clock, 933 MHz, and the AHB-Lite fabric clock, 400 MHz, asynchronous to it
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.072
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fetch unit, adjacent, on the notch edges
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["pred_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.43]

# branch unit, across the core, on the bottom edge
[[timing.port]]
name = ["train_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
load_ff = 10.0

# AHB-Lite slave on hclk
[[timing.port]]
name = ["h*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# clock ports
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# any other port, on whichever clock times it
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# macro power for the drop analysis: 3 mW for each active macro, all sixteen taken as active
[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput at one training update every four cycles, measured by the bench's workload
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.5

[[goal]]
figure = "bench_indirect_per_cycle"
min = 1.0

# every training accepted at the offered rate of one every four cycles
[[goal]]
figure = "bench_trainings_per_cycle"
min = 0.25

# fetch address to prediction
[[goal]]
figure = "bench_prediction_latency_cycles"
max = 5

# March C- with two backgrounds on all sixteen macros
[[goal]]
figure = "bench_bist_cycles"
max = 5999

# outline fixed at RTL freeze: the L of side 212.22 um, from 53% starting utilization of the L;
# the figure is the bounding box, 212.22 um squared
[[goal]]
figure = "die_area_um2"
max = 45040
