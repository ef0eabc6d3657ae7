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

# Take the wires off the nets of the touched cells and of the cells within the reach
# of one, off every net whose pins changed and off the named nets, and return the names
# of those nets
proc unroute_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
proc near_cells {touched reach} {
  set block [ord::get_db_block]
  set step [expr {int(10.0 * [$block getDbUnitsPerMicron])}]
  set margin [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}] $inst
  }
  set near [dict create]
  foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $step - 1}]} {$i <= $x1 / $step} {incr i} {
      for {set j [expr {$y0 / $step - 1}]} {$j <= $y1 / $step} {incr j} {
        if {![dict exists $buckets $i,$j]} {
          continue
        }
        foreach other [dict get $buckets $i,$j] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set near [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $near]
}
proc unroute_changed {before touched extra} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [near_cells $touched $::env(ECO_ROUTE_REACH)] {
    foreach name [signal_nets $inst] {
      dict set names $name 1
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
      dict set names $name 1
    }
  }
  foreach name $extra {
    dict set names $name 1
  }
  unroute_nets [dict keys $names]
  return [dict keys $names]
}

# Hold the wires of every other signal net as fixed special wiring while the router
# runs, so that it routes only the named nets around them. The router otherwise works
# every net again on every tile: with 138 nets unrouted on clean-2's slice and the rest
# kept, its first pass ran 3.4 times the processor time of a full route's to the same
# point.
proc hold_nets {routed} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $routed {
    dict set free $name 1
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $free [$net getName]]
        || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router reads a special net's guides as unconnected (DRT-0218): keep them aside
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    # The router's write-back destroys the wire of every net it reads, special ones too
    # (clean-3's routed repair of the slice: 18,084 held nets came back without wires).
    # Keep each held net's wire detached from it meanwhile, and attach it again after.
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $guides $wire]
  }
  return $held
}
# The router's write-back looks up each pin's access point among those that it computed,
# and a held pin keeps the one that the level's route stored: it then stops with DRT-0300
# or crashes (signal 11 on trial s3's routed repair, after a clean route). Take the
# stored access points off before a held route; the router computes them again.
proc clear_access_points {} {
  set count 0
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  return $count
}
proc release_nets {held} {
  foreach entry $held {
    lassign $entry net guides wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
  }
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

# Route the nets whose wires were taken off, with the other nets held, write the
# database, and time it on extracted parasitics that count the cuts, as sign-off does.
#
# The router can stop on a pin of an untouched cell beside a new one that it finds
# without an access point (DRT-1231, route-3), or leave violations against the held
# wires, which it cannot move (clean-3 record: trial s3's local repair held at 3 to 5
# violations through 33 passes, two M3 spacings and one M2 short against held wires).
# The nets involved, and every net with a wire within ECO_FRESH_WINDOW um of a
# violation, are then routed again with the rest held.
#
# A second detailed route in one session stops with DRT-0218 (a guide not connected to
# the design) on nets that route clean from the written database in a fresh session
# (clean-3 record: trial s3's local repair and trial t2's routed repair, and a two-round
# test on s3's routed repair). Each further route therefore runs in a fresh OpenROAD
# session on the database written before it (fresh_route, flow/reroute.tcl), up to
# ECO_FRESH_ROUTES of them; that session finishes the stage. With none left the stage
# stops. A whole-level route, which clean-3 showed too slow for a held net's fallback
# (4,572 violations after a 16-minute first pass), is no longer taken.
proc detailed_route_logged {drc iterations} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc -droute_end_iter $iterations -verbose 1}]
  return [list $failed [utl::teeStringEnd]]
}
# The nets that a router report names, and those of the cells under its violations
proc violation_boxes {drc} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $drc]
  set report [read $handle]
  close $handle
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $units))}}]
  }
  return $boxes
}
proc violation_nets {drc} {
  set block [ord::get_db_block]
  set handle [open $drc]
  set report [read $handle]
  close $handle
  set names [dict create]
  foreach name [regexp -all -inline {net:\S+} $report] {
    dict set names [string range $name 4 end] 1
  }
  set cells {}
  foreach box [violation_boxes $drc] {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set cell_box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$cell_box xMax] >= $x0 && [$cell_box xMin] <= $x1 && [$cell_box yMax] >= $y0 && [$cell_box yMin] <= $y1} {
        lappend cells $inst
      }
    }
  }
  foreach inst [near_cells [lsort -unique $cells] $::env(ECO_ROUTE_REACH)] {
    foreach name [signal_nets $inst] {
      dict set names $name 1
    }
  }
  return [lmap name [dict keys $names] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
}
# Signal nets with a wire shape within a reach (um) of one of the boxes
proc nets_near_boxes {boxes reach} {
  set block [ord::get_db_block]
  set margin [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    $itr begin [$net getWire]
    while {!$near && [$itr getNextPath $path]} {
      while {!$near && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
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
# Route the named nets with the rest held. Returns the router's violation count, or the
# nets to route as well where it stopped on a pin without an access point, and the
# reason to route again.
proc held_route {stage routed} {
  set drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt
  set block [ord::get_db_block]
  set held [hold_nets $routed]
  puts "$stage: [llength $routed] nets to route, [llength $held] held, [clear_access_points] stored access points cleared"
  lassign [detailed_route_logged $drc $::env(ECO_ROUTE_ITERATIONS)] failed messages
  release_nets $held
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $messages -> pin]} {
      error "$stage: the detailed router stopped (see the log above)"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "$stage: the router names $pin, whose cell is not in the database"
    }
    # the router stopped before writing back: the whole set is routed again
    return [list -1 [lsort -unique [concat $routed [signal_nets $inst]]] "$pin has no access point"]
  }
  set violations [router_violations $drc]
  if {$violations == 0} {
    return [list 0 {} {}]
  }
  set names [lsort -unique [concat [violation_nets $drc] [nets_near_boxes [violation_boxes $drc] $::env(ECO_FRESH_WINDOW)]]]
  return [list $violations $names "$violations violations left beside the held wires"]
}
# Write the database and the nets to route, and route them in a fresh session, which
# then finishes the stage
proc fresh_route {stage round names reason extra} {
  if {$round > $::env(ECO_FRESH_ROUTES)} {
    error "$stage: $reason after [expr {$round - 1}] routes in fresh sessions"
  }
  puts "$stage: $reason: [llength $names] nets routed again in fresh session $round"
  set base $::env(BUILD_DIR)/${stage}_fresh$round
  write_db $base.odb
  set handle [open $base.txt w]
  puts $handle [list $names $extra]
  close $handle
  # the stage's own pinned thread count
  set threads $::env(ROUTE_THREADS)
  set ::env(FRESH_STAGE) $stage
  set ::env(FRESH_ROUND) $round
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit \
    -log $::env(BUILD_DIR)/logs/${stage}_fresh$round.log flow/reroute.tcl >@ stdout 2>@ stderr
  puts "$stage: finished by fresh session $round"
}
proc route_and_report {stage extra nets {high_nets {}}} {
  global_route -end_incremental
  route_high $high_nets
  set routed [lsort -unique [concat $nets $high_nets]]
  lassign [held_route $stage $routed] violations names reason
  if {$violations != 0} {
    fresh_route $stage 1 $names $reason $extra
    return
  }
  finish_routed $stage $extra 0
}
proc finish_routed {stage extra round} {
  set violations [router_violations $::env(BUILD_DIR)/reports/${stage}_drc.rpt]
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
  report_stage $stage [dict merge [dict create router_violations $violations fresh_routes $round] $extra]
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
# buffers of its own at its pin, one at a time, while setup at the endpoint stays met.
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
proc buffer_hold_shortfalls {stage shortfalls cells_before nets_before margin} {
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
      if {[endpoint_slack $endpoint max] < 0} {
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
