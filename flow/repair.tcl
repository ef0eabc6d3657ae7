# Shared steps of the repair stages on a routed database (eco, touchup)

# Open a routed database of this level, timed on its extracted parasitics
proc open_routed {stage} {
  read_db $::env(BUILD_DIR)/$stage.odb
  source flow/libs.tcl
  source flow/report.tcl
  source $::env(KIT)/setRC.tcl
  read_checked_sdc
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef -corner ss $::env(BUILD_DIR)/$stage.spef
  read_spef -corner ff $::env(BUILD_DIR)/$stage.spef
}

# Worst setup at SS, worst hold at either corner (ps) and the count of slew violations.
# Hold must clear 2 ps to count as met, which covers the difference to sign-off's own
# extraction seen so far.
proc routed_figures {stage} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
  set slews [sta::max_slew_violation_count]
  puts [format "%s: routed setup %.1f ps, hold %.1f ps, %d slew violations" $stage $setup $hold $slews]
  return [dict create setup $setup hold $hold slews $slews met [expr {$setup >= 0 && $hold >= 2.0 && $slews == 0}]]
}

# Keep the input database as this stage's result
proc keep_routed {stage input extra} {
  puts "$stage: nothing to repair"
  write_db $::env(BUILD_DIR)/$stage.odb
  file copy -force $::env(BUILD_DIR)/$input.spef $::env(BUILD_DIR)/$stage.spef
  report_stage $stage $extra
}

# Each cell's place and master, so that only what repair touches is placed and routed again
proc cell_record {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Legalize the new and resized cells around the others, which are locked meanwhile, and
# return the new and resized cells
proc legalize_changed {stage before} {
  set touched {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  puts "$stage: [llength $touched] cells added or resized"
  return $touched
}

# Take the wires off every signal net, keeping the guides, and return their count
proc unroute_all {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  return $nets
}

# Route the nets whose wires were taken off, write the database, and time it on
# extracted parasitics
proc route_and_report {stage extra} {
  global_route -end_incremental
  set reports $::env(BUILD_DIR)/reports
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [router_violations $reports/${stage}_drc.rpt]
  puts "router violations: $violations"
  write_db $::env(BUILD_DIR)/$stage.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/$stage.spef
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  report_stage $stage [dict merge [dict create router_violations $violations] $extra]
}
