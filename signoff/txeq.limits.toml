# Findlay-TXEQ top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 13,000 cells; this is twice that
cells = 26000

[timing]

# Functional clocks, one family from clk_fast
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_qtr*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Sample input from the adjacent DSP, on clk_half
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.8]

# Sub-DAC output to the selectors at the die edge, on clk_fast
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Packet port, on clk_qtr
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Sync pulse, on clk_fast
[[timing.port]]
name = "sync_i"
modes = ["func"]
input_ns = [0.0, 0.4]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
# The 3% static drop is shared: 2.5% at the top, 0.5% in a lane
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Assumed SRAM power for IR analysis
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x128 = 7.0

# 32 sub-DAC samples per clk_fast cycle, without stalls
[[goal]]
figure = "bench_samples_per_cycle"
min = 32

# Input-to-output latency, largest over the lanes, in clk_fast cycles
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Latency equal on every lane
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: 197.91 x 395.82 um, a 1:2 tall rectangle
[[goal]]
figure = "die_area_um2"
max = 78337
