# Timing views and parasitics
source $::env(KIT)/liberty_suppressions.tcl

# The SRAM views are typical only, so each corner reads the same file.
suppress_message STA 1140

define_corners ss ff
foreach file $::env(LIBS_SS) {
  read_liberty -corner ss $file
}
foreach file $::env(LIBS_FF) {
  read_liberty -corner ff $file
}
