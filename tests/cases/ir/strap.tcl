# Strap case for the IR check
set kit $::env(KIT)
set out $::env(OUT_DIR)
set count $::env(CELLS)
set feed $::env(FEED)
file mkdir $out

# write a row of inverters that share one input port
set handle [open $out/strap.v w]
puts $handle "module strap (a);"
puts $handle "  input a;"
for {set index 0} {$index < $count} {incr index} {
  puts $handle "  INVx1_ASAP7_75t_L u_inv$index (.A(a), .Y());"
}
puts $handle "endmodule"
close $handle

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $out/strap.v
link_design strap
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# place the cells side by side in one row, VSS rail at y = 0 and VDD rail at y = 0.27 um
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set pitch [$master getWidth]
set height [$master getHeight]
set length [expr {$count * $pitch}]
$block setDieArea [odb::new_Rect 0 [expr {-$height}] $length [expr {2 * $height}]]
for {set index 0} {$index < $count} {incr index} {
  set inst [$block findInst u_inv$index]
  $inst setOrient R0
  $inst setLocation [expr {$index * $pitch}] 0
  $inst setPlacementStatus PLACED
}

# draw one M1 rail per supply under the cells' pins and feed it at its ends
set m1 [$tech findLayer M1]
set half [expr {[$m1 getWidth] / 2}]
foreach {name type y} [list VDD POWER $height VSS GROUND 0] {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  foreach inst [$block getInsts] {
    [$inst findITerm $name] connect $net
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m1 0 [expr {$y - $half}] $length [expr {$y + $half}] FOLLOWPIN
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $m1 0 [expr {$y - $half}] [expr {2 * $half}] [expr {$y + $half}]
  if {$feed eq "both"} {
    odb::dbBox_create $pin $m1 [expr {$length - 2 * $half}] [expr {$y - $half}] $length [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

write_db $out/strap.odb
puts [format "strap: %d cells of %s, rails %.3f um long on M1, fed at %s" $count [$master getName] \
  [expr {$length / double($units)}] [expr {$feed eq "both" ? "both ends" : "the west end"}]]
