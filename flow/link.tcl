# Netlist database
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source flow/libs.tcl
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(LEVEL)

# Report the mapped size
puts "$::env(LEVEL): [llength [get_cells *]] cells after synthesis"
report_design_area

write_db $::env(BUILD_DIR)/synth.odb
