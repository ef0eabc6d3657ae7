# Per net: signal type, pins and pin capacitance (fF) at FF min and SS max
set out $::env(OUT)
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
set ff [sta::find_scene ff]
set ss [sta::find_scene ss]
set handle [open $out/net_info.txt w]
puts $handle "net type pins pin_ff_min pin_ss_max"
foreach net [get_nets *] {
  set db [sta::sta_to_db_net $net]
  set type [$db getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$db getITerms]] + [llength [$db getBTerms]]}]
  puts $handle [format "%s %s %d %.4f %.4f" [get_full_name $net] $type $pins \
    [expr {[$net pin_capacitance $ff min] * 1e15}] [expr {[$net pin_capacitance $ss max] * 1e15}]]
}
close $handle
puts "done"
