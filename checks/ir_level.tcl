# Static IR drop of one level at the given instance power
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set out $::env(OUT_DIR)
file mkdir $out

# Read no Liberty and no SDC here. With the timer's libraries loaded, analyze_power_grid
# adds the timer's own estimate of each cell's power (default activity, unscaled) to the
# power set from the list below, and its report's total power shows the list's sum only.
# The command units are the kit's Liberty units, in which its RC file is written.
set_cmd_units -time ps -capacitance fF -current mA -voltage V -resistance kOhm -distance um -power W

# take the kit's layer and via resistance from its RC file
set handle [open $::env(KIT)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "set_layer_rc"} {
    {*}$line
  }
}
close $handle

# The kit's RC table stops at M7. Give M8 and M9 the sheet resistance of M7, which
# overstates their drop because they are the thicker layers.
set m7 [$tech findLayer M7]
set sheet [expr {1.25311E-02 * [$m7 getWidth] / double($units)}]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    set_layer_rc -layer $name -resistance [expr {$sheet * $units / [$layer getWidth]}] -capacitance 1e-10
  }
}

# write the outline of every hardened block instance
set handle [open $out/blocks.tsv w]
puts $handle "instance\tmaster\tx_min_um\ty_min_um\tx_max_um\ty_max_um\torient"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq $::env(BLOCK_MASTER)} {
    set box [$inst getBBox]
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] [$inst getOrient]]
  }
}
close $handle

# set the power of every instance from the prepared list
set count 0
set total 0.0
set handle [open $::env(POWER_FILE)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name watts
  # The timer's names leave brackets bare; the database escapes those inside a name
  if {[$block findInst $name] eq "NULL"} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  }
  if {[$block findInst $name] eq "NULL"} {
    error "the power list names $name, which is not in $::env(DATABASE)"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $handle
puts [format "ir_level: %s: power of %d instances set, %.3f mW in all after scaling" $::env(LEVEL) $count [expr {$total * 1e3}]]
if {$count != [llength [$block getInsts]]} {
  error "the power list sets $count of the [llength [$block getInsts]] instances in $::env(DATABASE)"
}

# feed each rail at the prepared points, or at the level's own supply pins
foreach {net volts} [list VDD $::env(SUPPLY) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv]
  if {$::env(FEED_DIR) ne ""} {
    set sources $::env(FEED_DIR)/$net.sources.csv
    set handle [open $sources]
    set points [llength [split [string trim [read $handle]] "\n"]]
    close $handle
    puts "ir_level: $::env(LEVEL): $net fed at $points points from $sources"
    lappend arguments -vsrc $sources
  } else {
    puts "ir_level: $::env(LEVEL): $net fed at its supply pins"
  }
  analyze_power_grid {*}$arguments
}
