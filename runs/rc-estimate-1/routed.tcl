# Routed lengths per layer of the detail-routed database
set out $::env(OUT)
read_db $::env(BUILD_DIR)/route.odb
source flow/libs.tcl
# All nets of the top; the router skips the supplies
set signal [get_nets *]
puts "nets: [llength $signal]"
report_wire_length -net $signal -detailed_route -verbose -file $out/route_lengths.csv
puts "done"
