# Routed repair
source flow/repair.tcl
source flow/balance.tcl
open_routed route
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]

# Bring late registers back toward the mean clock arrival, where a level asks for it.
# The tree stage's leaf balancing delays a leaf driver as a whole, and so also delays a
# register that hangs on that leaf through a buffer of its own (route-top-3: a host-slave
# data register 75 ps after the mean at global route, more than the 5% of the period
# that sign-off gives port registers). The register's private buffer chain is moved to
# the net upstream on the same branch, below the same clock gate, whose arrival plus the
# chain's own delay comes nearest the mean. Only the clocks that the leaf balancing
# evens out are judged.
proc pin_ss_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival $clock ss]]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc retap_late_registers {limit} {
  set moved 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![balanced_clock $clock]} {
      continue
    }
    set mean [mean_ss_arrival $pins]
    dict for {pin corners} $pins {
      set arrival [sta::time_sta_ui [dict get $corners ss]]
      if {$arrival <= $mean + $limit} {
        continue
      }
      # Climb the register's private chain: buffers that drive one sink each
      set iterm [sta::sta_to_db_pin $pin]
      set head {}
      while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [sink_count [$iterm getNet]] != 1} {
          break
        }
        set head [[$driver getInst] findITerm A]
        set iterm $head
      }
      if {$head eq ""} {
        puts [format "eco: %s %.1f ps after the mean has no buffer of its own" [get_full_name $pin] [expr {$arrival - $mean}]]
        continue
      }
      set chain [expr {$arrival - [pin_ss_arrival [iterm_name $head] $clock]}]
      # Climb the shared branch through buffers only, never past a clock gate
      set best {}
      set best_error [expr {$arrival - $mean}]
      set net [$head getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
          break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set predicted [expr {[pin_ss_arrival [iterm_name $input] $clock] + $chain}]
        if {abs($predicted - $mean) < abs($best_error)} {
          set best $net
          set best_error [expr {$predicted - $mean}]
        }
      }
      if {$best eq ""} {
        puts [format "eco: %s %.1f ps after the mean has no earlier tap" [get_full_name $pin] [expr {$arrival - $mean}]]
        continue
      }
      puts [format "eco: %s %.1f ps after the mean: %s moved to %s, about %.1f ps from the mean" \
        [get_full_name $pin] [expr {$arrival - $mean}] [iterm_name $head] [$best getName] $best_error]
      $head disconnect
      $head connect $best
      incr moved
    }
  }
  return $moved
}
# Record the cells and the nets' pins before any edit, so that the retapped and delayed
# registers' clock nets are routed again with the repair's nets, and keep the global
# route's changes from here on
set figures [routed_figures eco]
set before [cell_record]
set nets_before [net_record]
set shortfalls [hold_shortfalls $::env(ECO_HOLD_MARGIN)]
global_route -start_incremental
set retapped 0
set shortened {}
set delayed {}
if {[info exists ::env(ECO_SKEW_LIMIT)]} {
  set retapped [retap_late_registers $::env(ECO_SKEW_LIMIT)]
  puts "eco: $retapped late registers moved to an earlier tap"
  set shortened [shorten_late_leaves $::env(ECO_SKEW_LIMIT)]
  puts "eco: [llength $shortened] balance buffers taken out of late leaves"
  set delayed [delay_early_port_registers $::env(ECO_SKEW_LIMIT)]
  puts "eco: [llength $delayed] early port registers delayed"
}

# Keep the routed database as it is when it has nothing to repair, since a repair
# costs another pass of the detailed router
if {[dict get $figures met] && $retapped == 0 && ![llength $shortened] && ![llength $delayed]} {
  keep_routed eco route [dict create router_violations 0 added_cells 0]
  exit
}

# Repair slew and setup with the routed parasitics, SLVT allowed for setup, then hold
# Repair slew with the level's margin, or the local repair's where it sets none, since
# the route below lengthens nets again (route-2, and the clean slice run: a buffer into
# about 100 pins 6 ps over the limit after routing)
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
} else {
  repair_design -slew_margin $::env(TOUCHUP_SLEW_MARGIN)
}
unset_dont_use $slvt_cells
repair_timing -setup -sequence "sizeup,swap,vt_swap,buffer"
set_dont_use $slvt_cells
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  puts "eco: hold repair stopped early ($message)"
}
puts "eco: [buffer_hold_shortfalls eco $shortfalls $before $nets_before $::env(ECO_HOLD_MARGIN)] hold buffers at endpoints that the repair left short"

set touched [legalize_changed eco $before]

# Route the whole level again (route_and_report in flow/repair.tcl)
set nets [changed_nets $nets_before]
puts "eco: [llength $nets] nets changed; the whole level is routed again"
route_and_report eco [dict create added_cells [llength $touched] changed_nets [llength $nets]]
