# Scan-enable slew at placement
# Run from the project's root with the slice's settings on a build that holds the
# slice's place stage:
#   make --eval 'se: ; env $(stq_slice_SETTINGS) openroad -no_init -no_splash -threads 4 -exit runs/area-1/scan_enable_slew.tcl' se
read_db $::env(BUILD_DIR)/place.odb
source flow/libs.tcl
source flow/report.tcl
source $::env(KIT)/setRC.tcl
read_checked_sdc
estimate_parasitics -placement

# lift the functional mode's case analysis, as the placement repair does
unset_case_analysis [get_ports scan_en]

# find the slowest scan-enable pin
set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "scan_enable_slew: worst %.1f ps at %s" $worst $worst_pin]
report_check_types -max_slew -max_capacitance -violators
