# Placement and repair
read_db $::env(BUILD_DIR)/grid.odb
source flow/libs.tcl
source $::env(KIT)/setRC.tcl

# Stop on a constraint that matches nothing or leaves a path unchecked
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_messages]} {
  error "the constraints name objects that do not exist"
}

# Scan outputs have no timing arc until the chains are stitched after placement, so they
# are the only unchecked endpoints allowed here.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set unchecked {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^  (\S+)$} $line -> name] && ![string match {scan_out\[*\]} $name]} {
    lappend unchecked $name
  }
}
if {[llength $unchecked]} {
  error "the constraints leave [llength $unchecked] endpoints unchecked: [lrange $unchecked 0 9]"
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set reports $::env(BUILD_DIR)/reports

# Keep SLVT for timing repair only
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout. Lift the case analysis on scan_en
# meanwhile, because both commands skip a constant net and its tree must meet the slew
# limit in the scan mode as well.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Repair setup at the slow corner, with SLVT allowed
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells that repair added, and check that every supply pin
# reaches the grid
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Report timing at SS
report_checks -path_delay max -scenes ss -group_path_count 50 -sort_by_slack -format end > $reports/place_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
puts "setup at ss: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# Count the SLVT share, which is limited per level, and the utilization of the core
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$inst isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
puts [format "utilization: %.1f%% of %.1f um2 (cells, taps and macros)" [expr {100 * $used / $core_area}] $core_area]
set share [expr {double($slvt) / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > $::env(SLVT_LIMIT)} {
  error "SLVT share [format %.3f $share] is over the limit of $::env(SLVT_LIMIT)"
}

write_db $::env(BUILD_DIR)/place.odb
