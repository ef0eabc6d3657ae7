# The top's plan for the nets that cross its channels, read by the global route stage
# before routing and by the routed repair stages before their incremental routing
#
# The slices stand in one column between the west and the east strip, with channels of
# 6 um between them and narrow margins at the die's north and south edges. No channel
# holds rows, so a net that runs through one can get no repeater there. Route-top-3 and
# patch-top-1 left two kinds of net over the slew limit at sign-off: a net from the east
# strip to the west one, routed 156 um on M2 through a channel, and an inverter in the
# west strip that drove the same input of all four slices over 290 um of M3. This plan
# gives each slice its own driver in the strip beside its pin, gives every net that
# crosses between the strips a strong driver for its far side, and keeps the channel
# runs off M2 and M3.

# Boxes of the channels (um): the gaps between the slices and the margins at the die's
# north and south edges, across the slice column
proc plan_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_BLOCKS)} {
      lappend slices $inst
    }
  }
  if {![llength $slices]} {
    error "plan: the level has no slice"
  }
  return $slices
}
proc channel_boxes {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set west {}
  set east {}
  set spans {}
  foreach inst [plan_slices] {
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set x1 [tcl::mathfunc::min {*}$west]
  set x2 [tcl::mathfunc::max {*}$east]
  set spans [lsort -integer -index 0 $spans]
  set die [$block getDieArea]
  set edges [list [$die yMin]]
  foreach span $spans {
    lappend edges {*}$span
  }
  lappend edges [$die yMax]
  # Take in the slices' unblocked edges too, where the abstract leaves every layer open
  # for 1.1 to 1.6 um and the router ran a crossing on M2 beside the channel
  set margin [expr {round($::env(PLAN_CHANNEL_MARGIN) * $units)}]
  set boxes {}
  foreach {y1 y2} $edges {
    if {$y2 > $y1} {
      set y1 [expr {max($y1 - $margin, [$die yMin])}]
      set y2 [expr {min($y2 + $margin, [$die yMax])}]
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($units)}}]
    }
  }
  return $boxes
}

# Keep the channel runs off M2 and M3, whose resistance left the 156 um net at 0.377 ns
# of slew against 0.32 at FF. Horizontal runs then take M4 or M6, vertical jogs M5.
proc plan_routing_layers {} {
  foreach box [channel_boxes] {
    foreach layer $::env(PLAN_CHANNEL_BLOCKED) {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
    puts [format "plan: channel %.2f %.2f %.2f %.2f kept off %s" {*}$box $::env(PLAN_CHANNEL_BLOCKED)]
  }
}

proc plan_clock_nets {} {
  set names [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  if {![dict size $names]} {
    error "plan: the timer finds no clock net"
  }
  return $names
}
proc plan_point {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
proc plan_driver_is_tie {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Give every net that reaches the same input of two slices or more one buffer for each
# slice, placed in the strip beside the slice's pins
proc plan_slice_drivers {clock_nets} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [plan_slices] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      dict lappend groups [get_full_name $net] [list $inst $pin]
    }
  }
  set nets 0
  set buffers 0
  set sized 0
  dict for {name members} $groups {
    set slices [lsort -unique [lmap member $members {[lindex $member 0] getName}]]
    set db_net [sta::sta_to_db_net [get_nets -of_objects [lindex $members 0 1]]]
    if {[llength $slices] < 2 || [dict exists $clock_nets $name] || [plan_driver_is_tie $db_net]} {
      continue
    }
    incr nets
    foreach slice $slices {
      set pins {}
      set ys {}
      set west 1
      foreach member $members {
        lassign $member inst pin
        if {[$inst getName] ne $slice} {
          continue
        }
        lappend pins $pin
        set iterm [sta::sta_to_db_pin $pin]
        lassign [plan_point $iterm] x y
        lappend ys $y
        set box [$inst getBBox]
        set west [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
      set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
      set x [expr {$west ? [$box xMin] / double($units) - $::env(PLAN_STRIP_REACH) : [$box xMax] / double($units) + $::env(PLAN_STRIP_REACH)}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      insert_buffer -buffer_cell $::env(PLAN_SLICE_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $x $y] -buffer_name plan_slice -net_name plan_slice_net
      incr buffers
    }

    # Size up a weak inverter or buffer that drives the trunk along the strip, which
    # repair does not do (an INVx3 drove a post_data bit to the four slices)
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x(\d+)} $master -> kind strength] && $strength < 8} {
        set stronger [expr {$kind eq "INV" ? $::env(PLAN_TRUNK_INVERTER) : $::env(PLAN_TRUNK_BUFFER)}]
        replace_cell [$inst getName] $stronger
        incr sized
      }
    }
  }
  puts "plan: $nets nets into several slices given $buffers drivers, one beside each slice, and $sized trunk drivers sized up"
}

# List the nets with pins on both sides of the slice column. Each data net crosses in the
# channel nearest to its driver and its far loads, between two buffers at the channel's
# mouths: a strong one in the driver's strip and a small one in the far strip that
# drives the far loads. A crossing driven from its own place detoured up to 90 um in a
# strip to reach a channel, and a BUFx12f beside the driver left 0.413 ns of slew at
# the far side (top-dev-2). A slice pin counts on the side of the column that it faces.
# The global route leaves clock nets to the tree. The clock tree stage asks for them
# alone once the tree is legal, so that the estimate that balances the tree runs
# through the channel as the route will: on clean-5's top a crossing clock net detoured
# 92 um to reach a channel, and its branch came 60 ps later at global route than the
# tree stage had balanced it.
proc plan_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc plan_crossing_nets {clock_nets {kind_planned data}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set west_edges {}
  set east_edges {}
  foreach inst [plan_slices] {
    lappend west_edges [[$inst getBBox] xMin]
    lappend east_edges [[$inst getBBox] xMax]
  }
  set column_west [expr {[tcl::mathfunc::min {*}$west_edges] / double($units)}]
  set column_east [expr {[tcl::mathfunc::max {*}$east_edges] / double($units)}]
  set middle [expr {($column_west + $column_east) / 2.0}]
  set mouths [lmap box [channel_boxes] {expr {([lindex $box 1] + [lindex $box 3]) / 2.0}}]
  if {$kind_planned eq "data"} {
    set report [open $::env(BUILD_DIR)/reports/channel_nets.rpt w]
    puts $report "# Nets with pins on both sides of the slice column, before global routing"
    set far_cell $::env(PLAN_FAR_BUFFER)
    set channel_cell $::env(PLAN_CHANNEL_BUFFER)
  } else {
    set report [open $::env(BUILD_DIR)/reports/channel_clock_nets.rpt w]
    puts $report "# Clock nets with pins on both sides of the slice column, once the tree is built"
    set far_cell $::env(CTS_ROOT_BUFFER)
    set channel_cell $::env(CTS_ROOT_BUFFER)
  }
  puts $report "# name kind driver pins_west pins_east span_um"
  set crossing 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver_point {}
    set driver_name {}
    set loads {}
    foreach iterm [$net getITerms] {
      set point [plan_point $iterm]
      if {[$iterm isOutputSignal]} {
        set driver_point $point
        set driver_name [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $point]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_point $point
        set driver_name port
      } else {
        lappend loads [list {} $point]
      }
    }
    if {$driver_point eq ""} {
      continue
    }
    set driver_west [expr {[lindex $driver_point 0] < $middle}]
    set near {}
    set far {}
    foreach load $loads {
      if {([lindex $load 1 0] < $middle) == $driver_west} {
        lappend near $load
      } else {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    incr crossing
    set xs [lmap load $loads {lindex $load 1 0}]
    lappend xs [lindex $driver_point 0]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "data"}]
    if {$kind_planned eq "clock" && $kind ne "clock"} {
      continue
    }
    puts $report [format "%s %s %s %d %d %.1f" [$net getName] $kind $driver_name \
      [expr {$driver_west ? [llength $near] : [llength $far]}] [expr {$driver_west ? [llength $far] : [llength $near]}] $span]
    set far_iterms [lmap load $far {lindex $load 0}]
    if {$kind ne $kind_planned || "" in $far_iterms || [plan_driver_is_tie $net]} {
      continue
    }
    set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1 1}]] / [llength $far]}]
    set driver_y [lindex $driver_point 1]
    set mouth [lindex [lsort -real -index 1 [lmap y $mouths {list $y [expr {abs($y - $driver_y) + abs($y - $far_y)}]}]] 0 0]
    set near_x [expr {$driver_west ? $column_west - $::env(PLAN_STRIP_REACH) : $column_east + $::env(PLAN_STRIP_REACH)}]
    set far_x [expr {$driver_west ? $column_east + $::env(PLAN_STRIP_REACH) : $column_west - $::env(PLAN_STRIP_REACH)}]
    set pins [lmap iterm $far_iterms {plan_sta_pin $iterm}]
    set prefix [expr {$kind_planned eq "data" ? "plan" : "plan_clock"}]
    insert_buffer -buffer_cell $far_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $far_x $mouth] -buffer_name ${prefix}_far -net_name ${prefix}_far_net
    set far_buffer [[[[lindex $far_iterms 0] getNet] getFirstOutput] getInst]
    set input [get_pins [$far_buffer getName]/A]
    insert_buffer -buffer_cell $channel_cell -net [get_nets -of_objects $input] -load_pins [list $input] \
      -location [list $near_x $mouth] -buffer_name ${prefix}_channel -net_name ${prefix}_channel_net
    incr buffered
  }
  close $report
  puts "plan: $crossing nets cross the slice column, $buffered $kind_planned nets between a $channel_cell and a $far_cell at a channel's mouths"
}

# Hold the clock tree's cells in place through the global route stage's repairs, so
# that its incremental route leaves the tree's nets alone. On clean-5's top it routed
# clock nets again after a round (GRT-0273) and setup and hold fell by about 60 ps, and
# a trial with the cells free only during its own legalizations stopped with GRT-0183
# on a clock net that the repair's legalization had moved. The stage's own script is
# shared with the slice, so the plan releases the cells just before the stage writes
# its database.
proc plan_hold_tree {} {
  set ::plan_held {}
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
      [$driver getInst] setPlacementStatus LOCKED
      lappend ::plan_held [[$driver getInst] getName]
    }
  }
  puts "plan: [llength $::plan_held] clock tree cells held in place"
  trace add execution ::write_db enter plan_release_tree
}
proc plan_release_tree {args} {
  set block [ord::get_db_block]
  foreach name $::plan_held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "plan: [llength $::plan_held] clock tree cells released"
}

proc plan_nets {} {
  set clock_nets [plan_clock_nets]
  plan_slice_drivers $clock_nets
  plan_crossing_nets $clock_nets data
  detailed_placement -max_displacement 50
  check_placement -verbose
  estimate_parasitics -placement
  plan_hold_tree
}
