# Detailed route
source flow/repair.tcl
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# The router's last passes clear few violations slowly. Clean-4's slice left 7,743,
# 1,084, 891, 40 and 6 violations after its passes 0 to 4, in 136 min, then took 60 min
# in passes 5 and 6 for the last six, 52 min of it in the stubborn-tiles pass, while
# the local repair's fresh session routed the 354 nets around its two leftovers, with
# every other wire held, in 15 min. The level's route therefore ends after pass
# ROUTE_LAST_PASS, and the nets of the cells under each violation left and every net
# with a wire within ECO_FRESH_WINDOW um of one are routed again with the rest held, in
# a fresh session (fresh_route in flow/repair.tcl), which finishes the stage.
set drc $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_LAST_PASS) -verbose 1
set violations [router_violations $drc]
puts "route: $violations router violations after pass $::env(ROUTE_LAST_PASS)"
if {$violations != 0} {
  set names [lsort -unique [concat [violation_nets $drc] [nets_near_boxes [violation_boxes $drc] $::env(ECO_FRESH_WINDOW)]]]
  fresh_route route 1 $names "$violations violations left after pass $::env(ROUTE_LAST_PASS)" \
    [dict create level_route_violations $violations]
} else {
  finish_routed route [dict create level_route_violations 0] 0
}
