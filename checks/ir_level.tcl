# Static IR drop of one level at the given instance power
read_db $::env(DATABASE)
source $::env(KIT)/liberty_suppressions.tcl
suppress_message STA 1140
foreach file $::env(LIBS) {
  read_liberty $file
}
source $::env(KIT)/setRC.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set out $::env(OUT_DIR)
file mkdir $out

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
puts $handle "instance\tmaster\tx_min_um\ty_min_um\tx_max_um\ty_max_um"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq $::env(BLOCK_MASTER)} {
    set box [$inst getBBox]
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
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

# feed each rail at its bumps, or at the level's own supply pins
foreach {net volts} [list VDD $::env(SUPPLY) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv]
  if {$::env(BUMPS) ne ""} {
    set sources $out/$net.sources.csv
    set bumps [open $::env(BUMPS)]
    set feeds [open $sources w]
    set points 0
    gets $bumps header
    if {$header ne "net\tlayer\tx_um\ty_um"} {
      error "unexpected header in $::env(BUMPS): $header"
    }
    # Spread each strap's feed points along its length under the pad, as the straps on
    # M9 run north to south
    set steps [expr {int($::env(PAD_WIDTH) / $::env(BUMP_SIZE))}]
    while {[gets $bumps line] >= 0} {
      lassign [split $line "\t"] bump_net layer x y
      if {$bump_net ne $net} {
        continue
      }
      for {set step 0} {$step < $steps} {incr step} {
        set offset [expr {($step - ($steps - 1) / 2.0) * $::env(BUMP_SIZE)}]
        puts $feeds [format "%s,%.3f,%s,%s" $x [expr {$y + $offset}] $::env(BUMP_SIZE) $volts]
        incr points
      }
    }
    close $bumps
    close $feeds
    puts "ir_level: $::env(LEVEL): $net fed at $points points from $::env(BUMPS)"
    lappend arguments -vsrc $sources
  } else {
    puts "ir_level: $::env(LEVEL): $net fed at its supply pins"
  }
  analyze_power_grid {*}$arguments
}
