# Power grid
read_db $::env(BUILD_DIR)/taps.odb

# Connect supplies and build the level's grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
source flow/$::env(LEVEL)_grid.tcl
pdngen

write_db $::env(BUILD_DIR)/grid.odb
