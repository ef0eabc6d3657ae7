# Mollendo-STQ top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.9              # top share of 3% at 1.25x peak power (2.4% at 1.0x); the slice has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111           # a crossing or asynchronous input settles within one core period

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

# west: host AXI4 write slave
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# west: flag AXI4 write master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# west: register ring, on ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# east: descriptor lanes
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# east: completion events
[[timing.port]]
name = ["cevt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: doorbells accepted per cycle over the steady-state window
[[goal]]
figure = "bench_doorbells_per_cycle"
min = 4.0

# descriptors sent per cycle over the same window, all four lanes
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 4.0

# doorbell-to-descriptor latency, worst over the runs that print it (FIGURE latency_cycles)
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline: four slices stacked with channels of at most 12 um, and the west and east strips
[[goal]]
figure = "die_area_um2"
max = 78000
