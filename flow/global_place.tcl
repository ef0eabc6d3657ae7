# Global placement
read_db $::env(BUILD_DIR)/grid.odb
source flow/libs.tcl
source $::env(KIT)/setRC.tcl

# Stop on a constraint that matches nothing. Scan outputs are checked after stitching.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_messages]} {
  error "the constraints name objects that do not exist"
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
pad_cells

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD_DIR)/global_place.odb
