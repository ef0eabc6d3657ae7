# Power of every cell with every slice copy
# Silence the kit's known Liberty warning and the SRAM views' typical-only note
suppress_msg 1212 1140

# read the kit and SRAM views
foreach file $::env(LIBS) {
  read_liberty $file
}

# read both netlists and link the top with the slice's own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design stq_top
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "stq_slice"} {
    lappend slices [get_full_name $inst]
  }
}
puts "power_instances: linked stq_top with [llength $slices] copies of stq_slice: [lsort $slices]"
if {[lsort $slices] ne [lsort $::env(SLICES)]} {
  puts "Error: slice copies [lsort $slices], expected $::env(SLICES)"
  exit 1
}

# read the parasitics of the top and of each slice copy
read_spef $::env(TOP_SPEF)
foreach slice [lsort $slices] {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Keep the constraints' loads and drivers but drop their clocks, because sta would give
# every pin of a clock network the clock's own rate and so ignore the clock gates.
read_sdc $::env(SDC)
delete_clock [all_clocks]

# Annotate every pin of each net from the activity table. The kit's time unit is ps, so
# switch to ns only after the constraints are read.
set_cmd_units -time ns
set handle [open $::env(ACTIVITY)]
set header [gets $handle]
if {$header ne "net\tduration_ps\thigh_ps\ttoggles"} {
  puts "Error: $::env(ACTIVITY) starts with '$header'"
  exit 1
}
set nets 0
set unknown {}
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\t(\d+)\t(\d+)\t(\d+)$} $line -> name duration high toggles] || $duration == 0} {
    puts "Error: unparsed activity line '$line'"
    exit 1
  }
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    lappend unknown $name
    continue
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    set_power_activity -pins $pins -density [expr {1000.0 * $toggles / $duration}] -duty [expr {double($high) / $duration}]
  }
  incr nets
}
close $handle
puts "power_instances: activity of $nets nets set from $::env(ACTIVITY)"
if {[llength $unknown]} {
  puts "Error: [llength $unknown] nets of the activity table are not in the netlists: [lrange $unknown 0 9]"
  exit 1
}
set clock_pin [lindex [get_pins -of_objects [get_nets core_clk]] 0]
puts "power_instances: [get_full_name $clock_pin] toggles at [lindex [get_property $clock_pin activity] 0] per second"

# report the total
report_power -digits 6 > $::env(REPORT)
report_power -digits 3

# write every cell's power, and count each group's pins with activity from the file
set table [open $::env(TABLE) w]
set left [open $::env(UNANNOTATED) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group [concat $slices top] {
  set pin_count($group) 0
  set annotated_count($group) 0
}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  set group [lindex [split $name /] 0]
  if {![info exists pin_count($group)] || [llength [split $name /]] == 1} {
    set group top
  }
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count($group)
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated_count($group)
    } else {
      puts $left "[get_full_name $pin] [get_property $pin activity]"
    }
  }
}
close $table
close $left
set counts [open $::env(ANNOTATION) w]
foreach group [concat $slices top] {
  puts $counts "$group $annotated_count($group) $pin_count($group)"
}
close $counts
puts "power_instances: sta done"
