# Last repair of the routed top
#
# The local repair stage judges slew on the flow's extraction, and sign-off, which gives
# the cuts resistance, found five pins over on route-top-3. This stage reads parasitics
# that count the cuts, sizes the drivers that are still near the limit, lifts long wires
# that cross a channel to a higher layer, widens the top straps, and routes the level
# again.
source flow/repair.tcl
source flow/cuts.tcl
open_routed touchup
read_spef -corner ss $::env(BUILD_DIR)/touchup_cuts.spef
read_spef -corner ff $::env(BUILD_DIR)/touchup_cuts.spef
set figures [routed_figures patch]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set before [cell_record]

global_route -start_incremental

# Delay the slices' clock branches until the slices' registers see the clock with the
# top's own. The tree stage balanced them on estimated wires, to within 9.8 ps at SS,
# and on route-top-3 flat timing found the slices' registers 44 ps early, which moves
# the mean arrival that the port budgets count from and missed input hold by 12.9 ps.
# The tree stage took the slice's insertion from its own report, which counts the
# clock port's driving cell, so this stage reads it from the pins on. Each round puts a
# root buffer at the head of the branch, as the tree stage does.
proc block_offset {clock pins insertion} {
  set level {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend level [sta::time_sta_ui [dict get $corners ss]]
  }
  set blocks {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    lappend blocks [expr {[sta::time_sta_ui [dict get $arrival $clock ss]] + $insertion}]
  }
  set level [expr {[tcl::mathop::+ {*}$level] / [llength $level]}]
  set blocks [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
  puts [format "patch: %s: registers %.1f ps, block registers %.1f ps" $clock $level $blocks]
  return [expr {$level - $blocks}]
}
proc branch_head {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set head [[$net getFirstOutput] getInst]
    set net [[$head findITerm A] getNet]
  }
  return $head
}
set insertion [dict create]
set handle [open $::env(PATCH_BLOCK_INSERTION)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)_insertion_ss_ps (\S+)$} $line -> clock value]} {
    dict set insertion $clock $value
  }
}
close $handle
foreach name $::env(CTS_BLOCK_PINS) {
  set iterms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_BLOCKS)} {
      lappend iterms [$inst findITerm $name]
    }
  }
  set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / $name}]
  set root [[[[branch_head [lindex $iterms 0]] findITerm A] getNet] getName]
  set clock [get_name [get_clocks $root]]
  for {set round 0} {$round < $::env(PATCH_BALANCE_ROUNDS)} {incr round} {
    set offset [block_offset $clock $pins [dict get $insertion $clock]]
    if {$offset < $::env(PATCH_BALANCE_LIMIT)} {
      break
    }
    set head [branch_head [lindex $iterms 0]]
    lassign [$head getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $root -load_pins [get_pins [$head getName]/A] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name ${root}_patch_delay -net_name ${root}_patch_delay
    puts [format "patch: %s: blocks %.1f ps early, a delay buffer put ahead of %s" $clock $offset [$head getName]]
  }
}

# Size slew drivers with the margin of the local repair
set ::high_nets {}
set resized [size_for_slew patch $::env(TOUCHUP_SLEW_MARGIN) $::env(TOUCHUP_SIZE_ROUNDS)]
puts "patch: [llength $resized] drivers sized up for slew"
set touched [legalize_changed patch $before]

# Take the wires off the nets of the changed cells, and route them globally again
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "patch: [dict size $nets] nets of changed cells to route again"

# Move a high net's long guides under the high layer up to the next layer that runs
# the same way, with a stack of via guides at both ends. The incremental global router
# keeps its lowest layer from the first pass, so on route-top-3 it routed the long scan
# net on M2 again whatever layers it was given.
proc lift_guides {net high length} {
  set tech [ord::get_db_tech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set floor [[$tech findLayer $high] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
  set lifted 0
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    set target [expr {$level + 2 * (($floor - $level + 1) / 2)}]
    if {$level >= $floor || max($dx, $dy) < $length * $units || $target > $top} {
      continue
    }
    set layer [$tech findRoutingLayer $target]
    odb::dbGuide_create $net $layer $layer [odb::Rect x $x1 $y1 $x2 $y2] 0
    if {$dx > $dy} {
      set ends [list [list $x1 $y1 [expr {$x1 + $dy}] $y2] [list [expr {$x2 - $dy}] $y1 $x2 $y2]]
    } else {
      set ends [list [list $x1 $y1 $x2 [expr {$y1 + $dx}]] [list $x1 [expr {$y2 - $dx}] $x2 $y2]]
    }
    foreach end $ends {
      for {set step $level} {$step < $target} {incr step} {
        odb::dbGuide_create $net [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr {$step + 1}]] \
          [odb::Rect x {*}$end] 0
      }
    }
    puts [format "lift_guides: %s: %.1f um on %s moved to %s" [$net getName] [expr {max($dx, $dy) / double($units)}] \
      [[$guide getLayer] getName] [$layer getName]]
    odb::dbGuide_destroy $guide
    incr lifted
  }
  return $lifted
}
foreach name [lsort -unique $::high_nets] {
  set net [$block findNet $name]
  if {[lift_guides $net $::env(TOUCHUP_HIGH_LAYER) $::env(PATCH_LIFT_LENGTH)] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set nets $name $net
  }
}

# Widen the M8 and M9 straps, which carry no signal, to the width that the level asks
# for. The cuts between them stay inside the wider crossings.
set half [expr {round($::env(PATCH_STRAP_WIDTH) * $units / 2)}]
set die [$block getDieArea]
set widened 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ni $::env(PATCH_STRAP_LAYERS)} {
        continue
      }
      set layer [$box getTechLayer]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 - $x1 > $y2 - $y1} {
        set middle [expr {($y1 + $y2) / 2}]
        set y1 [expr {max($middle - $half, [$die yMin])}]
        set y2 [expr {min($middle + $half, [$die yMax])}]
      } else {
        set middle [expr {($x1 + $x2) / 2}]
        set x1 [expr {max($middle - $half, [$die xMin])}]
        set x2 [expr {min($middle + $half, [$die xMax])}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      incr widened
    }
  }
}
puts "patch: $widened straps on $::env(PATCH_STRAP_LAYERS) widened to $::env(PATCH_STRAP_WIDTH) um"

# Route the level again on its guides. Routing only the changed nets stopped in the
# router's first pass with a scan flop's pin left without an access point (DRT-1231),
# and a second pass in the same session, with that pin's net unrouted too, began with
# 1,078 violations and ended its first iteration with 3,657.
set rerouted [unroute_all]
puts "patch: $rerouted nets to route again"
set reports $::env(BUILD_DIR)/reports
detailed_route -output_drc $reports/patch_drc.rpt -droute_end_iter 64 -verbose 1
set violations [router_violations $reports/patch_drc.rpt]
puts "router violations: $violations"
write_db $::env(BUILD_DIR)/patch.odb

# Time the result on parasitics that count the cuts
extract_with_cuts $::env(BUILD_DIR)/patch.spef
read_spef -corner ss $::env(BUILD_DIR)/patch.spef
read_spef -corner ff $::env(BUILD_DIR)/patch.spef
report_stage patch [dict create router_violations $violations added_cells [llength $touched] \
  rerouted_nets $rerouted widened_straps $widened]
