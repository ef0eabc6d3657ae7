# Threshold-voltage swap on the routed database

source flow/repair.tcl
open_routed touchup

# An LVT cell and its SLVT twin share footprint and pins, so a swap keeps every wire as
# routed and the parasitics stay valid, where a resize lost its gain to the new route
# (top-strip-1's clock-gate enable: -7.4 ps after the eco stage, -18.4 ps after
# touchup). The margin covers the final stage's extraction after fill.
set margin 10.0
set rounds 4

set figures [routed_figures swap]
set block [ord::get_db_block]

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}
# Fanout is left out: its count stops OpenROAD with a segmentation fault in
# sta::CheckFanouts on this database, and a swap keeps every net's fanout as it was
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc path_end_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin] -group_path_count 1]
  if {![llength $ends]} {
    error "swap: no path to $pin"
  }
  return [get_property [lindex $ends 0] slack]
}
# The data path's LVT cells with a twin, slowest first: (delay, instance name)
proc path_candidates {path_end} {
  set points [get_property $path_end points]
  set stages {}
  set previous_arrival ""
  set previous_inst ""
  set start [get_full_name [get_property $path_end startpoint]]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set inst [file dirname $name]
    if {[get_property $pin direction] eq "output" && $inst eq $previous_inst && $inst ne [file dirname $start]} {
      set master [get_property [get_cells $inst] ref_name]
      if {[slvt_twin $master] ne ""} {
        lappend stages [list [expr {$arrival - $previous_arrival}] $inst]
      }
    }
    set previous_arrival $arrival
    set previous_inst $inst
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# Swap path cells slowest first, and keep a swap only if the endpoint gains, the level's
# worst setup holds, hold stays at or above the lower of its value before and the
# floor, and no slew or capacitance limit is newly broken
set swapped {}
set tried [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set kept_this_round 0
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [path_end_slack $endpoint]
    if {$slack >= $margin} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $endpoint] -group_path_count 1] 0]
    foreach candidate [path_candidates $path_end] {
      lassign $candidate delay inst
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set master [get_property [get_cells $inst] ref_name]
      set twin [slvt_twin $master]
      set setup_before [worst_setup]
      set hold_before [worst_hold]
      set electrical_before [electrical_violations]
      replace_cell $inst $twin
      set slack_after [path_end_slack $endpoint]
      set setup_after [worst_setup]
      set hold_after [worst_hold]
      set electrical_after [electrical_violations]
      if {$slack_after > $slack && $setup_after >= $setup_before
          && $hold_after >= min($hold_before, $::env(ROUTED_HOLD_FLOOR))
          && $electrical_after <= $electrical_before} {
        puts [format "swap: %s %s to %s (%.1f ps stage): %s setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
          $inst $master $twin $delay $endpoint $slack $slack_after $hold_before $hold_after]
        lappend swapped $inst
        incr kept_this_round
        set slack $slack_after
      } else {
        puts [format "swap: %s %s back (%s setup %.1f to %.1f ps, worst setup %.1f to %.1f, worst hold %.1f to %.1f ps, %d to %d electrical violations)" \
          $inst $master $endpoint $slack $slack_after $setup_before $setup_after $hold_before $hold_after \
          $electrical_before $electrical_after]
        replace_cell $inst $master
      }
      if {$slack >= $margin} {
        break
      }
    }
    if {$slack < $margin} {
      puts [format "swap: %s stays at %.1f ps, under the margin of %.1f ps" $endpoint $slack $margin]
    }
  }
  if {!$kept_this_round} {
    break
  }
}
puts "swap: [llength $swapped] cells swapped to SLVT"

# Check that no footprint changed
foreach inst $swapped {
  set db_inst [$block findInst $inst]
  if {[[$db_inst getMaster] getWidth] != [[[ord::get_db] findMaster [string map {_SL _L} [[$db_inst getMaster] getName]]] getWidth]} {
    error "swap: $inst changed its width"
  }
}
write_db $::env(BUILD_DIR)/swap.odb
file copy -force $::env(BUILD_DIR)/touchup.spef $::env(BUILD_DIR)/swap.spef
report_stage swap [dict create swapped_cells [llength $swapped]]
routed_figures swap
