# Study icg-leaf-1: margins of the registers on the leaf that launches the worst setup
# path of the top (the write response's clock-gate enable), and the net that carries
# it, read from the top's final database and its extracted parasitics.
#
# Run from the project's root, with the top's settings, on a build that holds the top's
# final stage:
#   make --eval 'study-icg: ; env $(stq_top_SETTINGS) openroad -no_init -no_splash -threads 2 -exit runs/icg-leaf-1.tcl' study-icg
# It reads and writes nothing else; its figures are quoted in runs/top-strip-1.rst.
read_db $::env(BUILD_DIR)/final.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
source flow/repair.tcl
time_routed $::env(BUILD_DIR)/final.spef
set leaf [get_nets -of_objects [get_pins clkbuf_leaf_43_core_clk_regs/Y]]
set sinks {}
foreach p [get_pins -of_objects $leaf] { if {[get_property $p direction] eq "input"} { lappend sinks $p } }
puts "leaf sinks: [llength $sinks]"
# For each register: worst hold (FF) and setup (SS) into it, then from it
foreach p $sinks {
  set inst [get_cells -of_objects $p]
  set iname [get_full_name $inst]
  puts "== $iname"
  report_checks -path_delay min -scenes ff -to $iname -format end
  report_checks -path_delay max -scenes ss -to $iname -format end
  report_checks -path_delay min -scenes ff -from $iname -format end
  report_checks -path_delay max -scenes ss -from $iname -format end
}
set n [get_full_name [get_nets -of_objects [get_pins place2506/Y]]]
puts "net $n"
report_net -digits 1 $n
