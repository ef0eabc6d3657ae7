# Top constraints shared by both modes

# uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their only timing view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Leave the clock ports undriven when the level's timing views are written.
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

# asynchronous reset pins
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]
# Bound each reset pin to one core period, because it is asynchronous and reaches only
# the first stage of its reset synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop the reset pins' hold check, because they are asynchronous.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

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

# scan chains by clock (chain 9k+8 of slice k and chain 43 of the top are on the ring clock)
set ring_chains {8 17 26 35 43}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
