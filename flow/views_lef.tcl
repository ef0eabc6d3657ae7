# Read-back of the abstract
set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

# Check the macro, its pins and its obstructions
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(VIEW_LEF) has no macro $level"
}
set signals 0
set supplies 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
}
set obstructions [llength [$master getObstructions]]
if {$signals == 0 || $supplies == 0 || $obstructions == 0} {
  error "$::env(VIEW_LEF): $level has $signals signal pins, $supplies supply pins and $obstructions obstructions"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: read %s: macro %s, %.3f by %.3f um, %d signal pins, %d supply pins, %d obstructions" \
  $::env(VIEW_LEF) $level [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
  $signals $supplies $obstructions]
