# Shared steps of the repair stages on a routed database (eco, touchup)
source flow/cuts.tcl

# Open a routed database of this level, timed on its extracted parasitics
proc open_routed {stage} {
  open_level $::env(BUILD_DIR)/$stage.odb
  time_routed $::env(BUILD_DIR)/$stage.spef
}
proc open_level {db} {
  read_db $db
  source flow/libs.tcl
  pad_cells
  source flow/report.tcl
  source $::env(KIT)/setRC.tcl
  read_checked_sdc
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  if {[info exists ::env(ROUTE_PLAN)]} {
    source $::env(ROUTE_PLAN)
    plan_routing_layers
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# Time the level on a SPEF, with the SDC read once the parasitics are in. The port
# budgets count from the clock pin nearest the mean register arrival, which the SDC
# finds when it is read: read before the parasitics, clean-2's routed repair saw setup
# -1.8 ps at the top where sign-off's reading gave -24.5 ps.
proc time_routed {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Worst setup at SS, worst hold at either corner (ps) and the count of slew violations.
# Hold must clear the level's floor to count as met (the specification's clock trees
# section derives it).
proc routed_figures {stage} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
  set slews [sta::max_slew_violation_count]
  puts [format "%s: routed setup %.1f ps, hold %.1f ps, %d slew violations" $stage $setup $hold $slews]
  return [dict create setup $setup hold $hold slews $slews met [expr {$setup >= 0 && $hold >= $::env(ROUTED_HOLD_FLOOR) && $slews == 0}]]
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

# Each signal net's pins, so that only the nets that repair changes are routed again
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set record [$net getName] [net_pins $net]
    }
  }
  return $record
}

# The signal nets whose pins the repair changed, added or took away
proc changed_nets {before} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
      lappend names $name
    }
  }
  return $names
}
# Signal nets with two pins or more that have no wire
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route some nets globally again with the lowest signal layer raised. A net that the
# incremental router routes is one that changed, so each is touched by connecting one of
# its loads again.
proc route_high {nets} {
  if {![llength $nets]} {
    return
  }
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(TOUCHUP_HIGH_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  global_route -start_incremental
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  foreach name [lsort -unique $nets] {
    set layers [lsort -unique [lmap guide [[$block findNet $name] getGuides] {[$guide getLayer] getName}]]
    puts "route_high: $name guided on $layers"
  }
}

# Route the whole level again, write the database, and time it on extracted parasitics
# that count the cuts, as sign-off does.
#
# From 91ad8f9 to 27acb2e the repair stages routed only the nets that they changed,
# with every other net held as fixed special wiring. The router does not judge corner
# spacing and end-of-line rules between its new wires and such fixed shapes, so each
# held route ended with no violation reported, and the sign-off's routing check of
# clean-4's slice found 669 violations between two nets, 665 of them between a net
# that a held route had routed and another (clean-4 record). Neither a route with the
# other nets marked do-not-touch (the router then works every tile, as in a whole
# route) nor a held route of the nets that the router's own checker names (804 nets:
# thousands of violations in its first pass and a pin without an access point) mended
# it. The whole level is therefore routed again from the global route's guides, as in
# release 1.0, whose clean run sign-off passed at both levels.
proc route_and_report {stage extra {high_nets {}}} {
  global_route -end_incremental
  route_high $high_nets
  set drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set violations [router_violations $drc]
  puts "router violations: $violations"
  if {$violations != 0} {
    error "$stage: $violations router violations left"
  }
  set unwired [unwired_nets]
  if {[llength $unwired]} {
    error "$stage: [llength $unwired] nets with pins to join have no wire after the route, among them [lrange $unwired 0 4]"
  }
  write_db $::env(BUILD_DIR)/$stage.odb

  set spef $::env(BUILD_DIR)/$stage.spef
  extract_with_cuts $spef
  time_routed $spef
  report_stage $stage [dict merge [dict create router_violations $violations] $extra]
}

# Size up the drivers of the nets whose slew is within a margin of its limit, on the
# routed parasitics, which a resize keeps. repair_design on a routed database times the
# nets that it changes without wires (EST-0027), so it judges a long net by its pins
# alone: on route-top-3 it put a BUFx3 beside the driver of a 158 um net and left the
# far pin at 0.51 ns at sign-off. Each round takes every driver of a pin over the
# limit less the margin to the smallest equivalent cell of the same flavor with at
# least half as much area again, and stops when none is left or none can grow. Returns
# the cells resized.
proc lib_ports {cell} {
  return [lsort [lmap pin [get_lib_pins [get_full_name $cell]/*] {get_name $pin}]]
}
proc allowed_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc stronger_cell {master} {
  if {![regexp {^(.*?)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> family strength flavor]} {
    return ""
  }
  set current [lindex [get_lib_cells */$master] 0]
  set area [get_property $current area]
  set ports [lib_ports $current]
  set best ""
  set best_area 0
  set seen [dict create]
  foreach cell [get_lib_cells */${family}x*_$flavor] {
    set name [get_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set cell_area [get_property $cell area]
    if {$cell_area <= $area || ![allowed_cell $name] || [lib_ports $cell] ne $ports
        || ![regexp "^${family}x\\d+f?_$flavor\$" $name]} {
      continue
    }
    set enough [expr {$cell_area >= 1.5 * $area}]
    set best_enough [expr {$best ne "" && $best_area >= 1.5 * $area}]
    if {$best eq "" || ($enough && (!$best_enough || $cell_area < $best_area))
        || (!$enough && !$best_enough && $cell_area > $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}
# The hardened block or macro whose outline holds a point, if any
proc over_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$inst getName]
      }
    }
  }
  return ""
}

# Where the driver is the strongest of its kind, the wire itself is too slow: put a
# root buffer halfway to each pin that is over and lies beyond the limit's reach. Where
# halfway lies over a hardened block, whose outline has no rows, the net is routed again
# from a higher layer instead (route-top-3: a scan net from the east strip to the west
# strip ran 149 um of M2 along a channel, 7 kohm, and reached 0.44 ns with a BUFx24).
proc split_long_wires {stage inst iterms} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] driver_x driver_y
  set split 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($units)}]
    if {$distance < $::env(TOUCHUP_SPLIT_REACH)} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set middle_x [expr {($driver_x + $sink_x) / 2}]
    set middle_y [expr {($driver_y + $sink_y) / 2}]
    set over [over_block $middle_x $middle_y]
    if {$over ne ""} {
      puts [format "%s: %s is %.0f um from %s, halfway over %s, where no row lies: routed from %s up" \
        $stage $pin $distance [$inst getName] $over $::env(TOUCHUP_HIGH_LAYER)]
      lappend ::high_nets [[$iterm getNet] getName]
      continue
    }
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
      -location [list [expr {$middle_x / double($units)}] [expr {$middle_y / double($units)}]] \
      -buffer_name ${stage}_split -net_name ${stage}_split
    puts [format "%s: %s is %.0f um from %s: buffer put halfway" $stage $pin $distance [$inst getName]]
    incr split
  }
  return $split
}
proc size_for_slew {stage margin rounds} {
  set block [ord::get_db_block]
  set resized {}
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    set file $::env(BUILD_DIR)/reports/${stage}_slew_round.rpt
    report_check_types -max_slew -max_count 5000 -digits 4 > $file
    set handle [open $file]
    set report [read $handle]
    close $handle
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
        continue
      }
      if {$slew <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
      if {$driver ne "NULL"} {
        dict lappend drivers [[$driver getInst] getName] $iterm
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set cell [stronger_cell $master]
      if {$cell eq ""} {
        set split [split_long_wires $stage $inst [dict get $drivers $name]]
        incr count $split
        if {!$split} {
          puts "$stage: $name ($master) has no stronger equivalent"
        }
        continue
      }
      replace_cell $name $cell
      lappend resized $name
      incr count
    }
    puts "$stage: slew round $round, [dict size $drivers] drivers near their limit, $count resized"
    if {$count == 0} {
      break
    }
  }
  return [lsort -unique $resized]
}

# Hold that the resizer's repair leaves short on a routed database
#
# The resizer estimates again the parasitics of each net that its hold repair examines,
# even where it changes nothing, and its estimate can exceed the extracted wire: on
# clean-4's slice it gave the scan net into u_output.buffer_data[193]_reg/SI 3.09 fF
# where the extraction gives 1.81 fF, so it counted that endpoint at +9.2 ps and left it
# without a buffer. The routed repair and the local repair each reported hold +8.0 ps,
# and each left +5.7 ps at FF on that path after its route. The endpoints under the
# margin are therefore read on the extracted parasitics before any repair, with the nets
# and cells of their worst path and the nets of the endpoint's cell; after the repair,
# each endpoint whose path the repair left as it was still has that slack, and gets hold
# buffers of its own at its pin, one at a time, while setup at the endpoint stays met
# (above the stage's floor, where it keeps one).
proc pin_net_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}
proc hold_shortfalls {margin} {
  set block [ord::get_db_block]
  set shortfalls [dict create]
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pins [lmap point [get_property $path_end points] {get_property $point pin}]
      set endpoint [get_full_name [lindex $pins end]]
      set slack [get_property $path_end slack]
      if {[dict exists $shortfalls $endpoint] && [lindex [dict get $shortfalls $endpoint] 0] <= $slack} {
        continue
      }
      set nets {}
      set cells {}
      foreach pin $pins {
        set name [pin_net_name $pin]
        if {$name ne ""} {
          lappend nets $name
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL"} {
          lappend cells [[$iterm getInst] getName]
        }
      }
      set iterm [sta::sta_to_db_pin [lindex $pins end]]
      if {$iterm ne "" && $iterm ne "NULL"} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [[$other getNet] getName]
          }
        }
      }
      dict set shortfalls $endpoint [list $slack [lsort -unique $nets] [lsort -unique $cells]]
    }
  }
  return $shortfalls
}
# The worst slack of one endpoint at SS and FF, setup (max) or hold (min)
proc endpoint_slack {pin min_max} {
  set worst {}
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -to [get_pins $pin] -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "hold: no path to $pin"
  }
  return $worst
}
proc buffer_hold_shortfalls {stage shortfalls cells_before nets_before margin {setup_floor 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  dict for {endpoint entry} $shortfalls {
    lassign $entry slack nets cells
    set changed 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        set changed 1
      }
    }
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
        set changed 1
      }
    }
    if {$changed} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      puts [format "%s: %s, hold %.1f ps on the extracted parasitics, left by the repair, is not a cell pin" $stage $endpoint $slack]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set buffers 0
    set hold $slack
    while {$hold < $margin && $buffers < 4} {
      set net [[sta::sta_to_db_pin [get_pins $endpoint]] getNet]
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [get_pins $endpoint] \
        -location $location -buffer_name ${stage}_hold -net_name ${stage}_hold
      if {[endpoint_slack $endpoint max] < $setup_floor} {
        # take the buffer out again: its input net takes the endpoint back
        set buffer [[[sta::sta_to_db_pin [get_pins $endpoint]] getNet] getFirstOutput]
        set inst [$buffer getInst]
        set output [$buffer getNet]
        [sta::sta_to_db_pin [get_pins $endpoint]] disconnect
        [sta::sta_to_db_pin [get_pins $endpoint]] connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        puts [format "%s: %s: a hold buffer would miss setup, left at %.1f ps" $stage $endpoint $hold]
        break
      }
      incr buffers
      set hold [endpoint_slack $endpoint min]
    }
    if {$buffers} {
      puts [format "%s: %s, hold %.1f ps on the extracted parasitics and left by the repair: %d hold buffers at its pin, %.1f ps" \
        $stage $endpoint $slack $buffers $hold]
      incr added $buffers
    }
  }
  return $added
}
