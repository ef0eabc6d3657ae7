# Flat timing of the top with every slice copy
# Silence the kit's known Liberty warning and the SRAM views' typical-only note
suppress_msg 1212 1140
set mode $::env(MODE)
set corner $::env(CORNER)
set failures {}

# read the kit and SRAM views of the corner
foreach file $::env(LIBS) {
  read_liberty $file
}

# read both netlists and link the top with the slice's own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $::env(SLICE)} {
    lappend slices [get_full_name $inst]
  }
}
puts "flat_timing: $mode $corner: linked $::env(TOP) with [llength $slices] copies of $::env(SLICE): [lsort $slices]"
if {[llength $slices] != $::env(SLICE_COPIES)} {
  lappend failures "[llength $slices] slice copies linked, $::env(SLICE_COPIES) expected"
}

# read the parasitics of the top and of each slice copy
read_spef $::env(TOP_SPEF)
puts "flat_timing: $mode $corner: read $::env(TOP_SPEF) for the top"
foreach slice [lsort $slices] {
  read_spef -path $slice $::env(SLICE_SPEF)
  puts "flat_timing: $mode $corner: read $::env(SLICE_SPEF) for $slice"
}

# Read the mode's constraints with the tree taken as built, so that the port budgets
# count from the mean clock arrival as in the implementation. A placed netlist has no
# tree yet, so its clocks stay ideal.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "flat_timing: $mode $corner: read $::env(SDC), clocks [lsort $clocks], $::env(CLOCKS)"

# count the loaded nets that the parasitics leave out
proc has_loads {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

set annotation_file $::env(OUT_DIR)/annotation_${mode}_${corner}.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set report [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  lappend failures "the parasitic annotation report was not read"
}
set loaded {}
foreach line [split $report "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
    lappend loaded $name
  }
}
puts "flat_timing: $mode $corner: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "flat_timing: $mode $corner: first unannotated loaded drivers: [lrange $loaded 0 9]"
  lappend failures "[llength $loaded] loaded drivers without parasitics"
}

# report the worst paths and slacks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat_timing: %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_tns -digits 1
foreach failure $failures {
  puts "flat_timing: $mode $corner: $failure"
}
if {[llength $failures]} {
  puts "flat_timing: $mode $corner: could not be judged"
  exit 1
}
