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

# Write each clock's mean register latency from the slice's pin on at SS. The slice's
# own reports time the clock ports through a driving cell, whose delay the top's leaf
# buffer takes over, and the top balances its slices' branch against this figure.
if {$corner eq "ss"} {
  set handle [open $::env(BUILD_DIR)/insertion.txt w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%s_insertion_ss_ps %.1f" $clock $mean]
    puts [format "abstract: %s: insertion %.1f ps over %d registers" $clock $mean [llength $times]]
  }
  close $handle
}
