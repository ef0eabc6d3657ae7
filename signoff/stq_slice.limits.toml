# Mollendo-STQ slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the slice's own estimate of 24,000

[limits]
ir_drop_pct = 0.5              # slice share of 3% at 1.25x peak power (2.4% at 1.0x); the top has 1.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.111           # a crossing settles within one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at 53% utilization, width 1.6 times height (146.88 x 91.80 um)
[[goal]]
figure = "die_area_um2"
max = 13500
