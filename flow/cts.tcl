# Clock tree
read_db $::env(BUILD_DIR)/place.odb
source flow/libs.tcl
pad_cells
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Estimate clock wires as M5, the middle of the clock layers. The platform's figure for
# clock wires (51 ohm/um) is nearly three times M5's, and would inflate the tree.
set_wire_rc -clock -layer M5

# Take the hardened blocks' clock pins off their nets. The tree builder would put them on
# one tree with the clock gates and pad every gate to the blocks' internal latency.
set block [ord::get_db_block]
set block_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BLOCKS)} {
    continue
  }
  foreach pin $::env(CTS_BLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    dict lappend block_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# Build the tree in LVT, with double spacing on the nets above the leaves
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -apply_ndr root_only -dont_use_dummy_load -repair_clock_nets

# Buffer long clock wires where a level asks for it. On the top, one leaf of the ring
# clock spans the slice column, with 143 ps of slew at TT.
if {[info exists ::env(CTS_MAX_WIRE)]} {
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
}

# Move each leaf buffer that stands far from its registers to their middle. Buffers that
# the tree builder put over an SRAM column were pushed to its far side, and drove 56 um of
# wire to their registers (80 ps of slew at TT).
set reach [expr {$::env(CTS_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set tree_masters $::env(CTS_BUFFERS)
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
      if {[[[$iterm getInst] getMaster] getName] in $tree_masters} {
        set leaf 0
      }
    }
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
    [$driver getInst] setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to the middle of their registers"

# Give each register that lies far from its leaf buffer a buffer of its own, where a
# level asks for it. On the top, the slices' reset copies share a leaf along the column.
# The nets are the timer's clock nets. A choice by driver name (clkbuf_* and wire*) also
# took the buffers that repair puts on data nets, and route-top-3 had 48 of its 56 far
# buffers on data and scan nets.
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  set span [expr {$::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  if {![dict size $clock_nets]} {
    error "cts: the timer finds no clock net"
  }
  set far {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    # Judge the clock sinks only. A wire buffer that the long-wire repair put on the tree
    # is a load too, and giving it a buffer of its own strung buffers along the trunk
    # (clean-1: an egress register 290 ps after the mean at global route).
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set load [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || $load in $tree_masters || [regexp {^(BUF|INV)} $load]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $span} {
        lappend far [list [$net getName] [$iterm getInst] [$iterm getMTerm]]
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  foreach entry $far {
    lassign $entry net_name inst mterm
    lassign [$inst getLocation] sink_x sink_y
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $net_name -load_pins [get_pins [$inst getName]/[$mterm getName]] \
      -location [list [expr {double($sink_x) / $units}] [expr {double($sink_y) / $units}]] \
      -buffer_name clkbuf_far -net_name clknet_far
  }
  puts "cts: [llength $far] registers far from their leaf buffer given a buffer each"
}

# Feed the blocks' clock pins from a branch of their own on the clock root: a buffer at the
# centre of the pins, one for each half of the column, and one beside each pin. The tree
# builder stops on this branch (CTS-0065), and four sinks need no more than this.
proc pin_location {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {[$box xMin] / double($units) - 3.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  return [list $x $y]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set branch_roots [dict create]
dict for {root iterms} $block_pins {
  set net [$block findNet $root]
  foreach iterm $iterms {
    $iterm connect $net
  }
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $root -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [centre $iterms] -buffer_name ${root}_blocks_root -net_name ${root}_blocks
  set branch [[lindex $iterms 0] getNet]
  dict set branch_roots $root [[[$branch getFirstOutput] getInst] getName]

  # Put a buffer beside each pin, then one over each half of the column
  set leaves {}
  foreach iterm $iterms {
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$branch getName] -load_pins [sta_pin $iterm] \
      -location [pin_location $iterm] -buffer_name ${root}_block_leaf -net_name ${root}_block_leaf
    lappend leaves [list [lindex [pin_location $iterm] 1] [[[$iterm getNet] getFirstOutput] getInst] $iterm]
  }
  set leaves [lsort -real -index 0 $leaves]
  set half [expr {[llength $leaves] / 2}]
  if {$half > 1} {
    foreach group [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
      set loads [lmap leaf $group {get_pins [[lindex $leaf 1] getName]/A}]
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$branch getName] -load_pins $loads \
        -location [centre [lmap leaf $group {lindex $leaf 2}]] -buffer_name ${root}_block_half -net_name ${root}_block_half
    }
  }
}

# Legalize the tree. Buffers that the tree builder drops over a hardened block may need
# to move far to reach a row.
estimate_parasitics -placement
detailed_placement -max_displacement 150

# Take crossing clock nets through a channel
if {[info exists ::env(ROUTE_PLAN)]} {
  source $::env(ROUTE_PLAN)
  plan_crossing_nets [plan_clock_nets] clock
  detailed_placement -max_displacement 150
}

# Time the tree from here on, with port budgets against the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The tree cells from a driver up to the clock source, the driver first
proc tree_ancestors {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set names {}
  while {$inst ne "NULL" && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return $names
}

# The latest register arrival below each register driver, its whole subtree included. A
# driver that also feeds later branches through wire buffers must not be delayed for its
# own registers alone (clean-1: an egress lane's leaf 127 ps after the mean at global
# route, below a driver delayed nine times).
proc subtree_latest {groups} {
  set latest [dict create]
  dict for {name group} $groups {
    set time [tcl::mathfunc::max {*}$group]
    foreach ancestor [tree_ancestors $name] {
      if {![dict exists $latest $ancestor] || [dict get $latest $ancestor] < $time} {
        dict set latest $ancestor $time
      }
    }
  }
  return $latest
}

# Even out the tree's leaves at SS. The tree builder pads each clock gate by its own
# estimate of the gate's subtree, which left the top's registers spread over 180 ps. Delay
# the input of every leaf driver whose registers are early against the target percentile
# of all register arrivals, one buffer at a time. A level whose leaves mix early and late
# registers judges each leaf by its latest register, so that no round delays the target.
proc balance_leaves {clock percentile} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::env(CTS_LEAF_ROUNDS)} {incr round} {
    set groups [dict create]
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      set time [sta::time_sta_ui [dict get $corners ss]]
      set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      dict lappend groups [$driver getName] $time
      lappend times $time
    }
    set times [lsort -real $times]
    set target [lindex $times [expr {int($percentile * ([llength $times] - 1))}]]
    set latest [expr {[info exists ::env(CTS_LEAF_GROUP)] && $::env(CTS_LEAF_GROUP) eq "latest"}]
    if {$latest} {
      set subtree [subtree_latest $groups]
    }
    set chosen {}
    dict for {name group} $groups {
      set arrival [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
      if {$latest} {
        set arrival [expr {[dict exists $subtree $name] ? [dict get $subtree $name] : [tcl::mathfunc::max {*}$group]}]
      }
      if {$arrival <= $target - $::env(CTS_LEAF_STEP)} {
        lappend chosen $name
      }
    }
    set added 0
    foreach name $chosen {
      # Leave a driver to an ancestor that this round delays already
      if {$latest} {
        set covered 0
        foreach ancestor [lrange [tree_ancestors $name] 1 end] {
          if {$ancestor in $chosen} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
      }
      set inst [$block findInst $name]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -net [$net getName] -load_pins [get_pins $name/$input] \
        -buffer_name ${name}_balance -net_name ${name}_balance
      incr added
    }
    puts [format "cts: %s: leaf round %d, target %.1f ps, %d leaf drivers delayed" $clock $round $target $added]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
}
if {$::env(CTS_LEAF_PERCENTILE) > 0} {
  foreach clock [get_clocks *] {
    if {[info exists ::env(CTS_LEAF_CLOCKS)] && [get_name $clock] ni $::env(CTS_LEAF_CLOCKS)} {
      continue
    }
    balance_leaves [get_name $clock] $::env(CTS_LEAF_PERCENTILE)
  }
  detailed_placement -max_displacement 150
  estimate_parasitics -placement
}

# Balance each block branch against the level's own registers at SS: the block's registers,
# at the pin's arrival plus the block's own insertion delay, should see the clock when the
# level's registers do. Delay whichever side is early, one root buffer at a time, until
# the two lie within half a root buffer's delay.
proc mean_latency {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [sta::time_sta_ui [dict get $corners ss]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc pin_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival $clock ss]]
}
# The block's insertion is the abstract's figure, timed from the block's clock pins. The
# block's final report times its clock ports through a driving cell, 21 ps more on the
# slice at SS, whose delay the top's own buffer beside the pin takes over.
if {[dict size $block_pins]} {
  set insertion [dict create]
  set handle [open $::env(CTS_BLOCK_INSERTION)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)_insertion_ss_ps (\S+)$} $line -> clock value]} {
      dict set insertion $clock $value
    }
  }
  close $handle
  foreach clock $::env(CTS_BLOCK_PINS) {
    if {![dict exists $insertion $clock]} {
      error "cts: $::env(CTS_BLOCK_INSERTION) gives no insertion for $clock"
    }
  }
  dict for {root iterms} $block_pins {
    set clock [get_name [get_clocks $root]]
    set pins {}
    foreach iterm $iterms {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    for {set round 0} {$round < 30} {incr round} {
      set level [mean_latency $clock]
      set blocks [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin $clock}]] / [llength $pins]}]
      set offset [expr {$level - $blocks - [dict get $insertion $clock]}]
      puts [format "cts: %s: registers %.1f ps, block pins %.1f ps, block insertion %.1f ps, offset %.1f ps" \
        $clock $level $blocks [dict get $insertion $clock] $offset]
      if {abs($offset) < 12.0} {
        break
      }
      # Find the input on the root net that leads to the blocks
      set head [$block findInst [dict get $branch_roots $root]]
      while {[[[$head findITerm A] getNet] getName] ne $root} {
        set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
      }
      set head_pin [get_pins [$head getName]/A]
      if {$offset > 0} {
        set loads [list $head_pin]
      } else {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
          if {[get_full_name $pin] ne [get_full_name $head_pin]} {
            lappend loads $pin
          }
        }
      }
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $root -load_pins $loads \
        -buffer_name ${root}_delay_$round -net_name ${root}_delay_$round
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -setup -scenes ss -digits 1

# Repair setup with SLVT allowed, then hold in LVT at both corners. Scan shift paths are
# timed here as well, because the SI pins keep their checks with scan_en held low.
unset_dont_use $slvt_cells
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
set_dont_use $slvt_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_setup_margin]} message]} {
  puts "cts: hold repair stopped early ($message); global route and the routed repair go on with it"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts

write_db $::env(BUILD_DIR)/cts.odb
