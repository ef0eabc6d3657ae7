# Clock leaf balance on a placed or routed database

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The clocks whose leaves a level balances, and the mean SS arrival of a clock's registers
proc balanced_clock {clock} {
  return [expr {![info exists ::env(CTS_LEAF_CLOCKS)] || $clock in $::env(CTS_LEAF_CLOCKS)}]
}
proc mean_ss_arrival {pins} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners ss]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Leaves that the leaf balancing left late. The tree stage delays a leaf as a whole
# with a chain of balance buffers, judged on placement parasitics, and the route can
# leave such a leaf later than the eco stage's retap can mend, since its registers have
# no buffer of their own: on clean-2's detailed route two leaves of the host slave's
# data registers came 57 to 58 ps after the mean core_clk arrival at SS, over the 55.6
# ps that sign-off gives port registers (route-top-3 missed that check on the same
# registers at 58.1 ps).
#
# For each leaf with a register more than the limit after the mean, this takes balance
# buffers out of the leaf's chain, joining the nets on either side, until the predicted
# arrival of its latest register is within the limit. Only a buffer whose input net has
# no other load is taken out, so that no other leaf moves, and none that would bring the
# leaf's earliest register more than the limit before the mean.
proc ss_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival $clock ss]]
}
# The timer's name of a database pin: the database escapes the brackets of a bus bit
proc sta_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc shorten_late_leaves {limit} {
  set block [ord::get_db_block]
  set removed {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![balanced_clock $clock]} {
      continue
    }
    set arrivals [dict create]
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners ss]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    # the late registers' leaf drivers
    set leaves {}
    dict for {pin arrival} $arrivals {
      if {$arrival > $mean + $limit} {
        set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getName] ni $leaves} {
          lappend leaves [[$driver getInst] getName]
        }
      }
    }
    puts [format "shorten: %s, mean %.1f ps at SS, %d leaves with a register over %.1f ps after it" $clock $mean [llength $leaves] $limit]
    foreach leaf $leaves {
      set leaf_inst [$block findInst $leaf]
      set times {}
      foreach iterm [[[$leaf_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set name [sta_pin_name $iterm]
          if {[dict exists $arrivals $name]} {
            lappend times [dict get $arrivals $name]
          }
        }
      }
      if {![llength $times]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      # balance buffers above the leaf whose input net has no other load, with the
      # delay from each one's input to the next pin down the chain
      set candidates {}
      set below [$leaf_inst findITerm A]
      while {1} {
        set driver [[$below getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![string match *_balance* [$inst getName]] || [llength [sink_iterms [$below getNet]]] != 1} {
          break
        }
        set input [$inst findITerm A]
        if {[llength [sink_iterms [$input getNet]]] == 1 && [[$input getNet] getBTerms] eq ""} {
          set saving [expr {[ss_arrival [sta_pin_name $below] $clock] - [ss_arrival [sta_pin_name $input] $clock]}]
          lappend candidates [list $inst $saving]
        }
        set below $input
      }
      # one buffer whose saving is enough, the smallest such; else the largest savings
      # until it is enough
      set need [expr {$latest - $mean - $limit}]
      set chosen {}
      set saved 0.0
      foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate inst saving
        if {$saving >= $need && $earliest - $saving >= $mean - $limit} {
          set chosen [list $inst]
          set saved $saving
          break
        }
      }
      if {![llength $chosen]} {
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
          lassign $candidate inst saving
          if {$saved < $need && $earliest - $saved - $saving >= $mean - $limit} {
            lappend chosen $inst
            set saved [expr {$saved + $saving}]
          }
        }
      }
      puts [format "shorten: leaf %s, registers %.1f to %.1f ps after the mean, %d balance buffers taken out (about %.1f ps)" \
        $leaf [expr {$earliest - $mean}] [expr {$latest - $mean}] [llength $chosen] $saved]
      foreach inst $chosen {
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        set sinks [sink_iterms $out_net]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $in_net
        }
        odb::dbNet_destroy $out_net
      }
    }
  }
  return $removed
}


# Port registers that the route left early. The tree stage balances the leaves on
# placement parasitics; on the routed wires the gated branches grow longer than the
# free ones, so the mean arrival moves later and a free-running port register can fall
# more than the sign-off bar before it (trial t2's route: desc3_valid_reg and egress lane
# 3's skid_valid_reg 70.9 ps before the mean core_clk arrival at SS, cevt_ready_reg and
# the event steer's in_valid_reg 60.1 ps, against the 55.6 ps that sign-off gives port
# registers). The late side is mended by retapping and by shortening leaves; this
# delays the early side.
#
# Each port register more than the limit before the mean gets leaf buffers of its own
# ahead of its clock pin, one at a time and timed after each, until it lies within the
# limit or has four. Returns the registers delayed.
proc delay_early_port_registers {limit} {
  set block [ord::get_db_block]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set names [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  set port_cells [port_register_cells $names]
  set delayed {}
  dict for {clock pins} $latencies {
    if {![balanced_clock $clock]} {
      continue
    }
    set mean [mean_ss_arrival $pins]
    dict for {pin corners} $pins {
      set arrival [sta::time_sta_ui [dict get $corners ss]]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {$arrival >= $mean - $limit || ![dict exists $port_cells [$inst getName]]} {
        continue
      }
      set name [sta_pin_name $iterm]
      set start $arrival
      set count 0
      set units [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      while {$arrival < $mean - $limit && $count < 4} {
        insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name [$inst getName]_early -net_name [$inst getName]_early
        incr count
        # time the change before reading the arrival again
        sta::worst_slack_cmd max
        set arrival [ss_arrival $name $clock]
      }
      puts [format "early: %s %.1f ps before the mean: %d leaf buffers of its own, now %.1f ps" \
        $name [expr {$mean - $start}] $count [expr {$mean - $arrival}]]
      lappend delayed [$inst getName]
    }
  }
  return $delayed
}
