# Timing view of a level
read_db $::env(BUILD_DIR)/final.odb
source $::env(KIT)/liberty_suppressions.tcl
suppress_message STA 1140
set level $::env(LEVEL)
set corner $::env(CORNER)
foreach file $::env(LIBS_[string toupper $corner]) {
  read_liberty $file
}
set spef $::env(VIEW_DIR)/$level.spef

# Leave the clock ports undriven (the constraints' switch for timing views)
set ::stq_timing_view 1

# Read the constraints, then again with the clocks propagated through the routed tree.
# Read the parasitics after each, since the constraints' loads would otherwise be timed
# without them.
read_sdc $::env(SDC)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef

# Report the clock insertion from the pins on
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "views: %s %s: insertion %.1f ps over %d registers" $corner $clock $mean [llength $times]]
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib
puts "views: wrote $::env(VIEW_DIR)/${level}_$corner.lib"
