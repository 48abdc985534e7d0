# Findlay-TXEQ lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of one lane is 12,000 cells after the first synthesis; this is twice that
cells = 24000

[timing]

[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 1.0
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

[limits]
# The 3% static drop is shared: 0.5% in a lane, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline fixed at RTL freeze: 69.12 x 40.5 um, 58% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 2800
