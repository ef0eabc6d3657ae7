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

# The kit's RC file stops at M7, so take M8 and M9 from its extraction rules. A layer's
# RESOVER 0 table gives its resistance per micron at the table's width, in the RC file's
# unit, and the run stops unless every row of the table gives the same figure.
set rules_path $::env(KIT)/rcx_patterns.rules
if {![file isfile $rules_path]} {
  error "ir_level: the kit's extraction rules $rules_path are missing"
}
set handle [open $rules_path]
set rules [split [read $handle] "\n"]
close $handle
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    continue
  }

  # find the layer's table by its routing level
  set level [$layer getRoutingLevel]
  set start [lsearch -exact $rules "Metal $level RESOVER 0"]
  if {$start < 0} {
    error "ir_level: $rules_path has no table Metal $level RESOVER 0 for $name"
  }
  set heading [lindex $rules [expr {$start + 1}]]
  if {![regexp {^DIST count (\d+) width (\S+)$} [string trim $heading] -> rows table_width]
      || ![string is double -strict $table_width] || $rows < 1 || $table_width <= 0} {
    error "ir_level: $rules_path: no row count and width after Metal $level RESOVER 0: '$heading'"
  }

  # read the resistance column of every row
  set figures {}
  foreach line [lrange $rules [expr {$start + 2}] [expr {$start + 1 + $rows}]] {
    set resistance [lindex $line 3]
    if {[llength $line] != 4 || ![string is double -strict $resistance] || $resistance <= 0} {
      error "ir_level: $rules_path: unreadable row '$line' in Metal $level RESOVER 0"
    }
    lappend figures $resistance
  }
  set figures [lsort -real $figures]
  if {[lindex $rules [expr {$start + 2 + $rows}]] ne "END DIST"} {
    error "ir_level: $rules_path: Metal $level RESOVER 0 does not end after its $rows rows"
  }
  if {[lindex $figures end] > 1.001 * [lindex $figures 0]} {
    error "ir_level: $rules_path: Metal $level RESOVER 0 gives $name [lindex $figures 0] to [lindex $figures end]"
  }

  # set the layer's resistance per micron at its own width
  set sheet [expr {[lindex $figures 0] * $table_width}]
  set_layer_rc -layer $name -resistance [expr {$sheet * $units / [$layer getWidth]}] -capacitance 1e-10
  puts [format "ir_level: %s: %s at %.4f ohm per square from %s" $::env(LEVEL) $name [expr {$sheet * 1e3}] $rules_path]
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
