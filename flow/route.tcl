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

set reports $::env(BUILD_DIR)/reports
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [router_violations $reports/route_drc.rpt]
puts "router violations: $violations"
write_db $::env(BUILD_DIR)/route.odb

# Time the routed design on extracted parasitics that count the cuts, as sign-off does
set spef $::env(BUILD_DIR)/route.spef
extract_with_cuts $spef
time_routed $spef
report_stage route [dict create router_violations $violations]
