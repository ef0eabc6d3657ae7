# Slice abstract
read_db $::env(BUILD_DIR)/place.odb
source $::env(KIT)/liberty_suppressions.tcl
suppress_message STA 1140
set corner $::env(CORNER)
foreach file $::env(LIBS_[string toupper $corner]) {
  read_liberty $file
}
source $::env(KIT)/setRC.tcl

# Read the constraints without the clock ports' driver
set ::stq_timing_view 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name stq_slice_$corner $::env(BUILD_DIR)/stq_slice_$corner.lib

# Block every routing layer of the slice in its LEF, because its straps and later its
# routes on M5 and M6 are not in the placed database yet
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/stq_slice.lef
}
