# Top grid

# Bumps alternate VDD and VSS on a 50 um pitch from (25, 25), so each rail's bumps lie
# 70.7 um apart on the diagonal. M8 and M9 carry 2.0 um VDD and VSS straps evenly
# interleaved, eight pairs to a bump pitch, with a pair beside every bump line so that
# each 16 um pad lies over two straps of its own rail. The straps are the deck's widest:
# at 1.6 um the top's share of the drop was 2.07% against its 1.9% (route-top-3), and
# at 2.0 um 1.60% (patch-top-1, where they were widened after routing).
set bump_pitch 50.0
set pad_width $::env(PAD_WIDTH)
set strap_pitch [expr {$bump_pitch / 8}]
set thick_width $::env(STRAP_WIDTH)
set thick_spacing [expr {$strap_pitch / 2 - $thick_width}]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double($units)}]
set core_y [expr {[$core yMin] / double($units)}]

# Put the offset on a VSS strap's centre line a quarter strap pitch east (north) of a bump
# line. pdngen starts each pair with VSS, so VDD then lies a quarter pitch west (south).
proc strap_offset {origin} {
  upvar 1 bump_pitch bump_pitch strap_pitch strap_pitch
  return [expr {fmod($bump_pitch / 2 + $strap_pitch / 4 - $origin, $strap_pitch)}]
}

# Standard cells in the strips: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the strips and the slices, M8 and M9 under the bumps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $thick_width -spacing $thick_spacing -pitch $strap_pitch \
  -offset [strap_offset $core_y] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $thick_width -spacing $thick_spacing -pitch $strap_pitch \
  -offset [strap_offset $core_x] -extend_to_boundary

# Space the M6 to M7 and M8 to M9 cuts to the deck's via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices are fed from M7 through their supply pins on the M6 straps
define_pdn_grid -name slice -macro -cells stq_slice -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins on M4, reached from the M5 straps over them
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# List each bump's feed points on M9, over its own rail's straps under the pad
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set handle [open $::env(BUILD_DIR)/bumps.tsv w]
puts $handle "net\tlayer\tx_um\ty_um"
set column 0
for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set side [expr {$net eq "VDD" ? -1 : 1}]
    for {set pair -4} {$pair <= 4} {incr pair} {
      set strap_x [expr {$x + $pair * $strap_pitch + $side * $strap_pitch / 4}]
      if {abs($strap_x - $x) + $thick_width / 2 <= $pad_width / 2} {
        puts $handle [format "%s\tM9\t%.3f\t%.3f" $net $strap_x $y]
      }
    }
    incr row
  }
  incr column
}
close $handle
