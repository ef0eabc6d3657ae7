# Fill and final views
read_db $::env(BUILD_DIR)/$::env(INPUT).odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc

# Fill the rows with plain fillers. Decaps carry M1 that could touch the routed wires.
# The SLVT fillers serve beside SLVT cells, which the placer refuses to fill with LVT
# ones (DPL-0050, route-top-3's one SLVT cell).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Verilog gives nets and instances one name space, and a net that bears the name of an
# instance makes the netlist unreadable (clean-1's top: the channel plan's buffers and
# their output nets were both named plan_slice<N>, 667 of them). The plan now gives its
# nets names of their own; other stages' buffers may still meet an instance's name, so
# rename such nets before any view is written, so that the netlist, the DEF and the
# parasitics agree.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  set new "${name}_net"
  set n 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    incr n
    set new "${name}_net$n"
  }
  $net rename $new
  incr renamed
}
puts "final: nets_renamed $renamed"

# Write the views before extraction, which drops the router's patches
set build $::env(BUILD_DIR)
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# The router's own checker over the whole level once more. Each route stage reports the
# violations that its passes found, and clean-4 showed that a route can end with none
# reported and still break spacing rules (its held routes, against the wires that they
# held). Markers between two nets and within one net are counted apart; sign-off's
# routing check judges the layout.
set checker $build/reports/final_checker.rpt
drt::check_drc -output_file $checker -marker_name flow
set handle [open $checker]
set report [read $handle]
close $handle
set checker_markers [llength [regexp -all -inline {violation type:} $report]]
set checker_two_net [llength [regexp -all -inline {srcs: net:\S+ net:\S+} $report]]
puts "final: $checker_markers checker markers, $checker_two_net of them between two nets"

# Extract with the cuts' resistance, as sign-off does, and read the parasitics at each
# corner
source flow/cuts.tcl
extract_with_cuts $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

# Time the final design with port budgets against the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
write_sdc $build/final.sdc
report_stage final [dict create checker_markers $checker_markers checker_two_net_markers $checker_two_net]
