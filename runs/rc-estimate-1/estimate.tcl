# Estimated parasitics and guide lengths of the global-routed database
set out $::env(OUT)
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
puts "have routes: [grt::have_routes]"

# As the global-route stage: clock on M5 for the placement estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/est_place.spef
estimate_parasitics -global_routing -spef_file $out/est_groute.spef

# All nets of the top; the router skips the supplies
set signal [get_nets *]
puts "nets: [llength $signal]"
report_wire_length -net $signal -global_route -verbose -file $out/groute_lengths.csv
puts "done"
