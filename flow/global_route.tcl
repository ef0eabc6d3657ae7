# Global route
read_db $::env(BUILD_DIR)/cts.odb
source flow/libs.tcl
pad_cells
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1

# Repair the input ports' hold with GR_PORT_HOLD_MARGIN (ps) on top of the level's
# margin. On clean-4's slice and in trial r1 the port paths lost 7.5 to 8 ps from this
# stage to the route's extraction (post_index[6] to post_entry_index[6]_reg: +8.0 ps
# here, -0.0 ps routed), while the paths between registers kept their slack. Each
# port budget counts from one register's clock pin, so unlike a path between
# neighbours it takes the whole error of the estimated tree between that pin and the
# capture register. The stage reports with the tightened budgets. Reading the SDC
# again here would choose the reference pin on this stage's estimate: on the same
# database, that moved the level's setup from +10.3 to +4.7 ps at SS (trial g2).
set ::stq_port_hold_margin $::env(GR_PORT_HOLD_MARGIN)
read_sdc $::env(SDC)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
# Take more of the lower layers' capacity than of the upper ones', so that the global
# route leaves room on M2 and M3 for pin access, where clean-2's detailed routes left
# most of their violations after each pass
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A level's own plan for its nets and routing layers, where it has one (the top's channels)
if {[info exists ::env(ROUTE_PLAN)]} {
  source $::env(ROUTE_PLAN)
  plan_nets
  plan_routing_layers
}
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Route, and stop on overflow
set reports $::env(BUILD_DIR)/reports
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
set overflow -1
foreach line [split $route_messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
if {$overflow < 0} {
  error "the global router's congestion table was not found"
}
estimate_parasitics -global_routing

# Repair with the routed parasitics, setup first with SLVT allowed, then hold. Slew is
# repaired with a margin, where a level asks for one, because detailed routing
# lengthens nets (route-2: a buffer into 101 pins ended 8 ps over the limit at FF).
# A level may also bound the wire length (GR_MAX_WIRE, um): clean-1's routed top had 28
# slew pins on nets of 177 to 300 um that the slew margin had passed at global route.
set design_args {}
if {[info exists ::env(GR_SLEW_MARGIN)]} {
  lappend design_args -slew_margin $::env(GR_SLEW_MARGIN)
}
if {[info exists ::env(GR_MAX_WIRE)]} {
  lappend design_args -max_wire_length $::env(GR_MAX_WIRE)
}
repair_design {*}$design_args
unset_dont_use $slvt_cells
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
set_dont_use $slvt_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_setup_margin]} message]} {
  puts "global_route: hold repair stopped early ($message)"
}

# Legalize what repair moved and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair again while legalizing and routing the last round's buffers leaves the level
# under the hold margin or short of setup, up to GR_HOLD_ROUNDS rounds in all.
# Legalizing moves the neighbours of each buffer: on clean-4's slice the first round's
# +8.0 ps at FF became +1.8 ps and the second's +2.0 ps, the route then read +0.5 ps,
# and both routed repairs ran. In trial g2, with the port budgets tightened, the hold
# buffers that crowded the west edge took setup on the crec_ready port path from +10.5
# to -5.5 ps at SS. Each buffer that a round adds costs a whole-level route later if
# hold misses after it.
for {set round 2} {$round <= $::env(GR_HOLD_ROUNDS) && ([worst_hold] < $::env(HOLD_MARGIN) || [worst_setup] < 0)} {incr round} {
  puts [format "global_route: round %d from setup %.1f ps, hold %.1f ps" $round [worst_setup] [worst_hold]]
  global_route -start_incremental
  if {[worst_setup] < 0} {
    unset_dont_use $slvt_cells
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
    set_dont_use $slvt_cells
  }
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_setup_margin]} message]} {
    puts "global_route: round $round's hold repair stopped early ($message)"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
puts [format "global_route: setup %.1f ps, hold %.1f ps after %d rounds" [worst_setup] [worst_hold] [expr {$round - 1}]]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage global_route [dict create overflow $overflow]

write_db $::env(BUILD_DIR)/global_route.odb
