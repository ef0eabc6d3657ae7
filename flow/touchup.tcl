# Local repair on the routed database
#
# The eco stage's route can lengthen a net past a limit that it met before (route-2: a
# buffer into 101 pins, 8 ps over the slew limit at FF). This stage repairs what is
# left, slew with a margin so that the next routing pass cannot take a net back over
# the limit, and routes the nets that it changed.
source flow/repair.tcl
source flow/balance.tcl
open_routed eco

set figures [routed_figures touchup]
# A level that balances its leaves also needs its port registers within the limit of
# the mean arrival of each such clock (sign-off's bar is 5% of the period, 55.6 ps), or
# the stage runs even though timing is met
set skew_met 1
if {[info exists ::env(PORT_SKEW_LIMIT)]} {
  dict for {key value} [port_register_spread] {
    if {[regexp {^(.*)_port_skew_ss_ps$} $key -> clock] && $clock in $::env(CTS_LEAF_CLOCKS)
        && $value > $::env(PORT_SKEW_LIMIT)} {
      puts "touchup: $clock port registers $value ps from the mean, over $::env(PORT_SKEW_LIMIT)"
      set skew_met 0
    }
  }
}
if {[dict get $figures met] && $skew_met} {
  keep_routed touchup eco [dict create router_violations 0 added_cells 0 changed_nets 0]
  exit
}
set block [ord::get_db_block]
set before [cell_record]
set nets_before [net_record]
set shortfalls [hold_shortfalls $::env(ECO_HOLD_MARGIN)]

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

# Hold buffers on a shared segment ahead of a setup-critical branch
#
# Hold repair puts its buffers where they serve every hold-critical sink, which can be
# ahead of a fork whose other branch is setup-critical: on clean-2's routed top
# (detailed route stage, setup -29.9 ps) the input desc0_ready passed six hold buffers
# (about 125 ps at SS) before the OR gate that feeds both egress lane 0's output-valid
# register and its clock gate's enable, and the gate, whose clock arrives early at the
# root of its branch, missed setup. For
# each endpoint that misses setup, this copies the cells from the last hold buffer on
# its path up to the last fork, feeds the copy from ahead of the hold buffers, and
# moves the endpoint's branch onto the copy. The hold buffers still serve the other
# branch. A copy is kept only if the endpoint's setup slack improves and the level's
# worst hold at SS and FF stays at or above the lower of its value before and the
# floor; otherwise it is taken out again.
proc stage_list {pins} {
  # (instance, input pin, output pin) of each cell that the path passes through
  set stages {}
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set in [get_full_name [lindex $pins $i]]
    set out [get_full_name [lindex $pins [expr {$i + 1}]]]
    set in_inst [file dirname $in]
    if {[string first / $in] >= 0 && [string first / $out] >= 0 && $in_inst eq [file dirname $out]} {
      lappend stages [list $in_inst [file tail $in] [file tail $out]]
      incr i
    }
  }
  return $stages
}
proc load_count {net} {
  return [expr {[llength [sink_iterms $net]] + [llength [$net getBTerms]]}]
}
proc endpoint_setup {pin} {
  set ends [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
  if {![llength $ends]} {
    error "bypass: no path to $pin"
  }
  return [get_property [lindex $ends 0] slack]
}
# A new instance of the same cell at the same place, named from a prefix and the
# original's name
proc copy_instance {inst prefix} {
  set name "${prefix}_[$inst getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  return $copy
}
proc bypass_hold_chains {floor} {
  set block [ord::get_db_block]
  set kept 0
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    set pins [lmap point [get_property $path_end points] {get_property $point pin}]
    set endpoint [get_full_name [lindex $pins end]]
    if {$endpoint in $seen} {
      continue
    }
    lappend seen $endpoint
    set stages [stage_list $pins]
    set last_hold -1
    for {set i 0} {$i < [llength $stages]} {incr i} {
      if {[string match hold* [lindex $stages $i 0]]} {
        set last_hold $i
      }
    }
    if {$last_hold < 0} {
      continue
    }
    # the head of the run of single-load buffers that holds the last hold buffer
    set first $last_hold
    while {$first > 0} {
      lassign [lindex $stages [expr {$first - 1}]] name in out
      set inst [$block findInst $name]
      if {![string match BUF* [[$inst getMaster] getName]] || [load_count [[$inst findITerm $out] getNet]] != 1} {
        break
      }
      incr first -1
    }
    lassign [lindex $stages $first] name in out
    set head [[[$block findInst $name] findITerm $in] getNet]
    # the last fork after the hold buffers
    set fork -1
    for {set i [expr {$last_hold + 1}]} {$i < [llength $stages]} {incr i} {
      lassign [lindex $stages $i] name in out
      if {[load_count [[[$block findInst $name] findITerm $out] getNet]] > 1} {
        set fork $i
      }
    }
    if {$fork < 0 || $fork - $last_hold > 3} {
      continue
    }
    # the branch's first pin after the fork
    if {$fork + 1 < [llength $stages]} {
      lassign [lindex $stages [expr {$fork + 1}]] name in out
      set branch [[$block findInst $name] findITerm $in]
    } else {
      set branch [sta::sta_to_db_pin [get_pins $endpoint]]
    }
    set setup_before [endpoint_setup $endpoint]
    set hold_before [worst_hold]
    set old_net [$branch getNet]
    set copies {}
    set feed $head
    # A port keeps a buffer between it and any logic (sign-off's port buffers): a feed
    # from the port's own net goes through a copy of the run's first buffer, beside it
    if {[$head getBTerms] ne ""} {
      set copy [copy_instance [$block findInst [lindex $stages $first 0]] bypass_port]
      set copy_name [$copy getName]
      [$copy findITerm [lindex $stages $first 1]] connect $head
      set feed [odb::dbNet_create $block "${copy_name}_net"]
      [$copy findITerm [lindex $stages $first 2]] connect $feed
      lappend copies $copy
    }
    for {set i [expr {$last_hold + 1}]} {$i <= $fork} {incr i} {
      lassign [lindex $stages $i] name in out
      set inst [$block findInst $name]
      set copy [copy_instance $inst "bypass_[llength $copies]"]
      set copy_name [$copy getName]
      foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$term eq $in} {
          [$copy findITerm $term] connect $feed
        } elseif {$term eq $out} {
          set net [odb::dbNet_create $block "${copy_name}_net"]
          [$copy findITerm $term] connect $net
          set feed $net
        } else {
          [$copy findITerm $term] connect [$iterm getNet]
        }
      }
      lappend copies $copy
    }
    $branch disconnect
    $branch connect $feed
    set setup_after [endpoint_setup $endpoint]
    set hold_after [worst_hold]
    if {$setup_after > $setup_before && $hold_after >= min($hold_before, $floor)} {
      puts [format "bypass: %s: %d cells copied ahead of a run of %d buffers, setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
        $endpoint [llength $copies] [expr {$last_hold - $first + 1}] $setup_before $setup_after $hold_before $hold_after]
      incr kept
    } else {
      puts [format "bypass: %s: copy taken out again (setup %.1f to %.1f ps, worst hold %.1f to %.1f ps)" \
        $endpoint $setup_before $setup_after $hold_before $hold_after]
      $branch disconnect
      $branch connect $old_net
      foreach copy [lreverse $copies] {
        set nets {}
        foreach iterm [$copy getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $copy
        foreach net $nets {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $kept
}

# Repair slew with a margin, so that the next routing pass cannot take a net back over
# the limit: first by sizing drivers on the routed parasitics, where a level asks for it,
# then by repair_design; then setup and hold as the eco stage does
global_route -start_incremental
set ::high_nets {}
if {[info exists ::env(ECO_SKEW_LIMIT)]} {
  set shortened [shorten_late_leaves $::env(ECO_SKEW_LIMIT)]
  puts "touchup: [llength $shortened] balance buffers taken out of late leaves"
  set delayed [delay_early_port_registers $::env(ECO_SKEW_LIMIT)]
  puts "touchup: [llength $delayed] early port registers delayed"
}
if {[dict get $figures setup] < 0} {
  set bypassed [bypass_hold_chains $::env(ROUTED_HOLD_FLOOR)]
  puts "touchup: $bypassed setup endpoints moved ahead of hold buffers"
}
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
puts "touchup: [buffer_hold_shortfalls touchup $shortfalls $before $nets_before $::env(ECO_HOLD_MARGIN)] hold buffers at endpoints that the repair left short"

set touched [legalize_changed touchup $before]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $touched && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
    error "touchup: the unchanged cell $name moved"
  }
}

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

# Route the whole level again, the raised nets from their layer up (route_and_report in
# flow/repair.tcl)
set nets [changed_nets $nets_before]
puts "touchup: [llength $nets] nets changed; the whole level is routed again"
route_and_report touchup [dict create added_cells [llength $touched] changed_nets [llength $nets]] $::high_nets
routed_figures touchup
