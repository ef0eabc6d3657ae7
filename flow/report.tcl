# Stage reports

# Write the timing, clock, size and routing figures of a stage to reports/STAGE_*.txt.
# Extra figures, such as overflow or router violations, come in as a dictionary.
proc report_stage {stage {extra {}}} {
  set reports $::env(BUILD_DIR)/reports
  set prefix $reports/$stage
  file mkdir $reports

  # Report paths in the functional mode, setup at SS and hold at both corners
  report_checks -path_delay max -scenes ss -group_path_count 50 -sort_by_slack -format end > ${prefix}_endpoints.txt
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 1 > ${prefix}_setup.txt
  report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 1 > ${prefix}_hold_ss.txt
  report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -digits 1 > ${prefix}_hold_ff.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

  set figures [dict create]
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  dict set figures setup_wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
  dict set figures setup_tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
  dict set figures hold_wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
  dict set figures hold_wns_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
  dict set figures hold_tns_ff_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]

  # Measure clock latency and skew at the registers, once the tree is built
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -setup -scenes ss -digits 1 > ${prefix}_clock_skew.txt
    report_clock_skew -hold -scenes ff -digits 1 >> ${prefix}_clock_skew.txt
    report_clock_latency -scenes ss -digits 1 > ${prefix}_clock_latency.txt
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      foreach corner {ss ff} {
        set times {}
        dict for {pin corners} $pins {
          if {[dict exists $corners $corner]} {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
          }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set figures ${clock}_latency_${corner}_ps [format %.1f $mean]
        dict set figures ${clock}_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
        dict set figures ${clock}_latest_${corner}_ps [format %+.1f [expr {$high - $mean}]]
        dict set figures ${clock}_earliest_${corner}_ps [format %+.1f [expr {$low - $mean}]]
      }
    }
    set figures [dict merge $figures [port_register_spread]]
  }

  # Count cells, area, utilization and the SLVT share, which is limited per level
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + $area}]
    if {[$inst isBlock] || $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
  set share [expr {double($slvt) / $cells}]
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures utilization_pct [format %.1f [expr {100 * $used / $core_area}]]
  dict set figures slvt_cells $slvt
  dict set figures slvt_pct [format %.1f [expr {100 * $share}]]
  set figures [dict merge $figures $extra]

  # Write the figures, one per line
  set handle [open ${prefix}_summary.txt w]
  dict for {key value} $figures {
    puts $handle "$key $value"
    puts "$stage: $key $value"
  }
  close $handle

  if {$share > $::env(SLVT_LIMIT)} {
    error "SLVT share [format %.3f $share] is over the limit of $::env(SLVT_LIMIT)"
  }
  return $figures
}

# The farthest register on a port path from its clock's mean arrival at SS, which
# sign-off holds to 5% of the period. The paths are traced through the netlist from
# each port to the first register. Scan ports are left out, since they reach every
# flop through its scan pins.
proc port_register_cells {registers} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets {}
  set back {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[regexp {^(scan|test)_} [$bterm getName]] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend nets $net
    } else {
      lappend back $net
    }
  }
  # forward from the inputs
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  # backward from the outputs
  while {[llength $back]} {
    set net [lindex $back end]
    set back [lrange $back 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
        lappend back [$input getNet]
      }
    }
  }
  return $found
}
proc port_register_spread {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set registers [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set registers [[sta::sta_to_db_pin $pin] getInst] 1
    }
  }
  set names [dict create]
  foreach inst [dict keys $registers] {
    dict set names [$inst getName] 1
  }
  set port_cells [port_register_cells $names]
  set figures [dict create]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners ss]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $port_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        set worst [expr {max($worst, abs([sta::time_sta_ui [dict get $corners ss]] - $mean))}]
        incr count
      }
    }
    dict set figures ${clock}_port_registers $count
    dict set figures ${clock}_port_skew_ss_ps [format %.1f $worst]
  }
  return $figures
}

# Stop on a constraint that matches nothing, and on an endpoint that the constraints leave
# unchecked
proc read_checked_sdc {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+} $messages]} {
    error "the constraints name objects that do not exist"
  }
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set unchecked {}
  foreach line [split $messages "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend unchecked $name
    }
  }
  if {[llength $unchecked]} {
    error "the constraints leave [llength $unchecked] endpoints unchecked: [lrange $unchecked 0 9]"
  }
}

# Count the violations in a detailed router's report
proc router_violations {path} {
  set violations 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
  return $violations
}
