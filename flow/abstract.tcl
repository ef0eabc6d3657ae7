# Slice abstract
read_db $::env(BUILD_DIR)/final.odb
source $::env(KIT)/liberty_suppressions.tcl
suppress_message STA 1140
set corner $::env(CORNER)
foreach file $::env(LIBS_[string toupper $corner]) {
  read_liberty $file
}
set spef $::env(BUILD_DIR)/final.spef

# Read the constraints without the clock ports' driver, with clocks propagated through
# the routed tree. Read the parasitics again after the constraints, whose loads would
# otherwise be timed without them.
set ::stq_timing_view 1
read_sdc $::env(SDC)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef

# Write the timing view of this corner
write_timing_model -library_name stq_slice_$corner $::env(BUILD_DIR)/stq_slice_$corner.lib

# Write the abstract once, with every layer that the slice uses blocked around its pins
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/stq_slice.lef
}
