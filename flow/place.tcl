# Placement repair
read_db $::env(BUILD_DIR)/scan.odb
source flow/libs.tcl
pad_cells
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Keep SLVT for timing repair only
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Size up each clock gate that drives a macro's clock pin and put it beside the pin. Left
# where its enable logic pulled it, a single-strength gate drove 30 um of wire over an
# SRAM, with 0.4 ns of slew at the pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$macro getMaster] isBlock]} {
      continue
    }
    $inst swapMaster $gate_master
    set pin [$iterm getBBox]
    set outline [$macro getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
    if {[$pin xMin] + [$pin xMax] < [$outline xMin] + [$outline xMax]} {
      set x [expr {[$outline xMin] - [$gate_master getWidth] - $units}]
    } else {
      set x [expr {[$outline xMax] + $units}]
    }
    $inst setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - $row_height)}]
    puts "place: [$inst getName] is [$gate_master getName] beside [$macro getName]/[[$iterm getMTerm] getName]"
  }
}

# Legalize the wider scan flops and the moved clock gates
detailed_placement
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
report_stage place

write_db $::env(BUILD_DIR)/place.odb
