# Synthesis
yosys -import
set level $::env(LEVEL)
set build $::env(BUILD_DIR)

# Read the cells and macros as black boxes
foreach file [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $file
}

# Read the RTL
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Keep the flops behind wires marked keep (one reset register per slice), which
# would otherwise merge into one
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff t:\$dff %i

# Flatten and optimize the level
synth -top $level -flatten -noabc
opt -purge

# Name each flop after the register it holds, so that timing paths can be read
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQN, whose scan twin SDFH replaces it after placement
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline -glob $::env(SYNTH_LIBS) *SEQ*] {*}$dont_use
opt -purge

# Map logic for delay at the core period
set constraints [file join $build abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle
set cell_libs {}
foreach file $::env(SYNTH_LIBS) {
  lappend cell_libs -liberty $file
}
abc -D $::env(CLOCK_PERIOD) -constr $constraints {*}$cell_libs {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(BUFFER)

# Check and report
set all_libs $cell_libs
foreach file $::env(MACRO_LIBS) {
  lappend all_libs -liberty $file
}
tee -o [file join $build reports synth_check.txt] check -mapped
tee -o [file join $build reports synth_stat.txt] stat {*}$all_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
