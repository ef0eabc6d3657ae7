# Local repair on the routed database
#
# The eco stage routes the whole level again after its repair, and that pass can
# lengthen a net past a limit that it met before (route-2: a buffer into 101 pins, 8 ps
# over the slew limit at FF). This stage repairs what is left, slew with a margin so that
# the next routing pass cannot take a net back over the limit, and routes the level
# again.
source flow/repair.tcl
open_routed eco
set figures [routed_figures touchup]
if {[dict get $figures met]} {
  keep_routed touchup eco [dict create router_violations 0 added_cells 0 rerouted_nets 0]
  exit
}
set block [ord::get_db_block]
set before [cell_record]

# Repair slew with a margin, so that the next routing pass cannot take a net back over
# the limit, then setup and hold as the eco stage does
global_route -start_incremental
repair_design -slew_margin $::env(TOUCHUP_SLEW_MARGIN)
if {[dict get $figures setup] < 0} {
  repair_timing -setup -sequence "sizeup,swap,buffer"
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  puts "touchup: hold repair stopped early ($message)"
}

set touched [legalize_changed touchup $before]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $touched && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
    error "touchup: the unchanged cell $name moved"
  }
}

# Route the level again on its guides. Rerouting only the nets of the changed cells
# and of every cell within 3 um of them stopped in the router's third pass with a scan
# flop's pin left without an access point (DRT-1231, slice run route-3).
set rerouted [unroute_all]
puts "touchup: $rerouted nets to route again"
route_and_report touchup [dict create added_cells [llength $touched] rerouted_nets $rerouted]
