# Routed repair
read_db $::env(BUILD_DIR)/route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Time the routed design on its extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner ss $::env(BUILD_DIR)/route.spef
read_spef -corner ff $::env(BUILD_DIR)/route.spef

# Keep the routed database as it is when it has nothing to repair, since a repair
# costs another pass of the detailed router over the whole level. Hold must clear
# 2 ps, which covers the difference to sign-off's own extraction seen so far.
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
set slews [sta::max_slew_violation_count]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
if {$setup >= 0 && $hold >= 2.0 && $slews == 0} {
  puts "eco: nothing to repair"
  write_db $::env(BUILD_DIR)/eco.odb
  file copy -force $::env(BUILD_DIR)/route.spef $::env(BUILD_DIR)/eco.spef
  report_stage eco [dict create router_violations 0 added_cells 0]
  exit
}

# Note each cell's place and master, so that only what repair touches is placed and
# routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and setup with the routed parasitics, SLVT allowed for setup, then hold
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -sequence "sizeup,swap,vt_swap,buffer"
set_dont_use $slvt_cells
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  puts "eco: hold repair stopped early ($message)"
}

# Legalize the new and resized cells around the others, which are locked meanwhile
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "eco: [llength $touched] cells added or resized"

# Route the level again on its guides. Rerouting only the touched nets left pins of
# untouched flops without an access point (DRT-1231) beside the new buffers.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
puts "eco: $nets nets to route again"
global_route -end_incremental
set reports $::env(BUILD_DIR)/reports
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations [router_violations $reports/eco_drc.rpt]
puts "router violations: $violations"
write_db $::env(BUILD_DIR)/eco.odb

# Time the repaired design on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/eco.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_stage eco [dict create router_violations $violations added_cells [llength $touched]]
