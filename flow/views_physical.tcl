# Netlist, abstract and parasitics of a level
read_db $::env(BUILD_DIR)/final.odb
set level $::env(LEVEL)
set views $::env(VIEW_DIR)

# Write the netlist with supply pins, without the fillers and tap cells that final.v
# leaves out as well
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $views/${level}_pg.v
puts "views: wrote $views/${level}_pg.v"

# Write the abstract, with every layer that the level uses blocked around its pins
if {$::env(VIEW_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: wrote $views/$level.lef"
}

# Extract with the cuts' resistance, as sign-off does. The kit has one rule file, so
# this one SPEF serves every timing corner.
source flow/cuts.tcl
extract_with_cuts $views/$level.spef
puts "views: wrote $views/$level.spef"
