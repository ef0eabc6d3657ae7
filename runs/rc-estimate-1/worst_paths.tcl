# The extraction's worst hold paths at FF, on the kit's estimate and on the extraction
set out $::env(OUT)
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
read_spef -corner ss $::env(BUILD_DIR)/route.spef
read_spef -corner ff $::env(BUILD_DIR)/route.spef
set ::clock_tree_built 1
read_checked_sdc
read_spef -corner ss $::env(BUILD_DIR)/route.spef
read_spef -corner ff $::env(BUILD_DIR)/route.spef
set ends {u_output.buffer_data[46]_reg/SI fetch_seq[4]_reg/SI u_output.buffer_data[120]_reg/SI}
foreach end $ends {
  report_checks -path_delay min -scenes ff -to [get_pins $end] -format full_clock_expanded -fields {capacitance slew} -digits 2 >> $out/worst_paths_extracted.txt
}
estimate_parasitics -global_routing
foreach end $ends {
  report_checks -path_delay min -scenes ff -to [get_pins $end] -format full_clock_expanded -fields {capacitance slew} -digits 2 >> $out/worst_paths_kit.txt
}
