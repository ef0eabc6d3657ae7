# Local repair on the routed database
#
# The eco stage routes the whole level again after its repair, and that pass can
# lengthen a net past a limit that it met before (route-2: a buffer into 101 pins, 8 ps
# over the slew limit at FF). This stage repairs what is left, slew with a margin so that
# the next routing pass cannot take a net back over the limit, and routes the level
# again.
source flow/repair.tcl
open_routed eco

# The SDC's port budgets count from the clock pin nearest the mean register arrival, and
# open_routed reads the SDC before the parasitics. Read it again on the routed parasitics,
# and the parasitics after it, as the final stage and sign-off do: on clean-1's top this
# stage found setup +18.7 ps where sign-off found -2.4 ps on the desc0_ready input path.
proc time_on_routed {stage} {
  read_sdc $::env(SDC)
  read_spef -corner ss $::env(BUILD_DIR)/$stage.spef
  read_spef -corner ff $::env(BUILD_DIR)/$stage.spef
}
time_on_routed eco
set figures [routed_figures touchup]
if {[dict get $figures met]} {
  keep_routed touchup eco [dict create router_violations 0 added_cells 0 rerouted_nets 0]
  exit
}
set block [ord::get_db_block]
set before [cell_record]

# A delay buffer of the tree stage's leaf balancing is meant to sit beside its load. The
# eco stage can move a far register's private chain onto one (route-top-3: a BUFx2 then
# drove 83 um to the host-slave data register's buffer, which sign-off found 58.1 ps
# after the mean clock arrival at SS, over the port registers' 55.6). Where a level asks
# for it, size such a buffer that drives a wire longer than the reach to a root buffer:
# on route-top-3's repaired database at sign-off's parasitics, that brought the register
# to 29 ps after the mean, and its own leaf's registers from 41 to 10.
proc size_long_balance_buffers {reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set resized {}
  foreach inst [$block getInsts] {
    if {![string match *_balance* [$inst getName]] || [[$inst getMaster] getName] ne $::env(CTS_LEAF_BUFFER)} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set longest 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set longest [expr {max($longest, (abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($units))}]
      }
    }
    if {$longest > $reach} {
      puts [format "touchup: %s drives %.0f um: sized to %s" [$inst getName] $longest $::env(CTS_ROOT_BUFFER)]
      replace_cell [$inst getName] $::env(CTS_ROOT_BUFFER)
      lappend resized [$inst getName]
    }
  }
  return $resized
}
if {[info exists ::env(TOUCHUP_CLOCK_REACH)]} {
  set resized [size_long_balance_buffers $::env(TOUCHUP_CLOCK_REACH)]
  puts "touchup: [llength $resized] leaf balancing buffers sized up"
}

# Repair slew with a margin, so that the next routing pass cannot take a net back over
# the limit: first by sizing drivers on the routed parasitics, where a level asks for it,
# then by repair_design; then setup and hold as the eco stage does
global_route -start_incremental
set ::high_nets {}
if {[info exists ::env(TOUCHUP_SIZE_ROUNDS)]} {
  set resized [size_for_slew touchup $::env(TOUCHUP_SLEW_MARGIN) $::env(TOUCHUP_SIZE_ROUNDS)]
  puts "touchup: [llength $resized] drivers sized up for slew"
}
repair_design -slew_margin $::env(TOUCHUP_SLEW_MARGIN)
if {[dict get $figures setup] < 0} {
  repair_timing -setup -sequence "sizeup,swap,buffer"
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  puts "touchup: hold repair stopped early ($message)"
}

set touched [legalize_changed touchup $before]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $touched && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
    error "touchup: the unchanged cell $name moved"
  }
}

# Route the level again on its guides. Rerouting only the nets of the changed cells
# and of every cell within 3 um of them stopped in the router's third pass with a scan
# flop's pin left without an access point (DRT-1231, slice run route-3).
set rerouted [unroute_all]

# Where a level asks for a raised layer, every net whose pins span more than 100 um is
# routed from that layer up. On clean-1's top each pin that sign-off found over the slew
# limit after this stage sat on a net of 150 to 300 um that the router had run 56 to
# 218 um on M3 (ring[6], ring[8], the channel plan's per-slice trunks), and the pins'
# slew had moved by up to 115 ps from this stage's own figure before the route.
if {[info exists ::env(TOUCHUP_HIGH_LAYER)]} {
  set units [$block getDbUnitsPerMicron]
  set long 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
    if {$span > 100.0} {
      lappend ::high_nets [$net getName]
      incr long
    }
  }
  puts "touchup: $long nets over 100 um routed from $::env(TOUCHUP_HIGH_LAYER) up"
}
puts "touchup: $rerouted nets to route again"
route_and_report touchup [dict create added_cells [llength $touched] rerouted_nets $rerouted] $::high_nets

# The stage's figures above were timed with the SDC read on the parasitics before the
# route; time the routed level again with the SDC read on its own parasitics
time_on_routed touchup
routed_figures touchup
