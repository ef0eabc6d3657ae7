# Netlist and estimated parasitics of a placed level
read_db $::env(DATABASE)
source $::env(KIT)/liberty_suppressions.tcl
suppress_message STA 1140
foreach file $::env(LIBS) {
  read_liberty $file
}
source $::env(KIT)/setRC.tcl

# write the netlist and the parasitics that placement estimates
file mkdir $::env(OUT_DIR)
write_verilog $::env(OUT_DIR)/final.v
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/estimated.spef
puts "placed_views: [file normalize $::env(DATABASE)] written to $::env(OUT_DIR) (final.v, estimated.spef)"
