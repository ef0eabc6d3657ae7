# Slice constraints shared by both modes

# uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their only timing view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Leave the clock ports undriven when the block's timing views are written.
# write_timing_model would otherwise add the driver's delay to every arc.
if {![info exists ::stq_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
}

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Tighten the input ports' hold budget by ::stq_port_hold_margin (ps) where the flow sets
# it. The global route repairs with it, because the routed clock tree moves the port
# paths' capture registers away from the reference pin, and the budget itself stays 0.
set input_hold [expr {[info exists ::stq_port_hold_margin] ? -$::stq_port_hold_margin : 0}]

# crossings between the asynchronous clocks
# Bound every path from the ring clock to the core clock to one core period, because each
# ends on a synchronizer's first stage or on staging data that the handshake holds steady.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop the hold check of these paths, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound every path from the core clock to the ring clock to one core period, for the same reason.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop the hold check of these paths, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
