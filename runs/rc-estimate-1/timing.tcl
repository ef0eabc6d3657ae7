# Endpoint slacks of one netlist on four parasitics: the kit's estimate, the estimate
# with the fitted C, with the fitted C and R, and the route's extraction. REFERENCE
# chooses the parasitics on which the SDC picks the port budgets' reference pin: the
# kit's estimate (estimate) or the extraction (extracted, as the flow's time_routed).
set out $::env(OUT)
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
proc dump {tag} {
  set out $::env(OUT)/slack_$::env(REFERENCE)_ref
  file mkdir $out
  report_checks -path_delay min -scenes ff -group_path_count 1000000 -format end > $out/${tag}_hold_ff.txt
  report_checks -path_delay min -scenes ss -group_path_count 1000000 -format end > $out/${tag}_hold_ss.txt
  report_checks -path_delay max -scenes ss -group_path_count 1000000 -format end > $out/${tag}_setup_ss.txt
  puts [format "%s: worst hold %.1f ps, worst setup %.1f ps" $tag [worst_hold] [worst_setup]]
}

set tag $::env(REFERENCE)
if {$tag eq "extracted"} {
  read_spef -corner ss $::env(BUILD_DIR)/route.spef
  read_spef -corner ff $::env(BUILD_DIR)/route.spef
} else {
  estimate_parasitics -global_routing
}
# Clocks propagated; the port budgets' reference pin is chosen here, once for all four
set ::clock_tree_built 1
read_checked_sdc
report_net -digits 3 _00004_
if {$tag eq "extracted"} {
  # Again after the SDC, as time_routed does
  read_spef -corner ss $::env(BUILD_DIR)/route.spef
  read_spef -corner ff $::env(BUILD_DIR)/route.spef
  dump extracted
  estimate_parasitics -global_routing
  report_net -digits 3 _00004_
}

dump kit

# The kit's resistance per layer (kohm/um)
set kit_r [dict create]
set handle [open $::env(KIT)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} {
    dict set kit_r $layer $r
  }
}
close $handle

# Least-squares C on the estimator's lengths (analyze.py), fF/um
foreach {layer c} $::env(FIT_C) {
  set_layer_rc -layer $layer -resistance [dict get $kit_r $layer] -capacitance $c
}
estimate_parasitics -global_routing
dump fit_c

# Resistance of the extraction per routed um (analyze.py), kohm/um
foreach {layer r} $::env(FIT_R) {
  set_layer_rc -layer $layer -resistance $r -capacitance [dict get $::env(FIT_C) $layer]
}
estimate_parasitics -global_routing
dump fit_rc

if {$tag ne "extracted"} {
  read_spef -corner ss $::env(BUILD_DIR)/route.spef
  read_spef -corner ff $::env(BUILD_DIR)/route.spef
  report_net -digits 3 _00004_
  dump extracted
}
puts done
