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
    if {[info exists ::env(CTS_LEAF_CLOCKS)] && $clock ni $::env(CTS_LEAF_CLOCKS)} {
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

