# Floorplan
read_db $::env(BUILD_DIR)/synth.odb
source flow/libs.tcl
source $::env(BUILD_DIR)/outline.tcl

# Rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(KIT)/openRoad/make_tracks.tcl

# Check the outline
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] \
  [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]

write_db $::env(BUILD_DIR)/floorplan.odb
