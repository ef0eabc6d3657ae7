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

# The level's worst hold slack at SS and FF (ps)
proc worst_hold {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
}

# The level's worst setup slack at SS (ps)
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

# Setup slack that hold repair before routing must leave on the paths that it delays,
# where a level sets one. The route takes up to 30 ps from some paths into the top's
# clock gates (clean-2: -29.9 ps after the route on egress lane 0's gate, which six hold
# buffers ahead of its fork had delayed), so the buffers go on the hold-critical
# branch instead.
proc hold_setup_margin {} {
  if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
    return [list -setup_margin $::env(HOLD_SETUP_MARGIN)]
  }
  return {}
}

# Keep free sites beside the cells whose pins the router reaches worst. In clean-2's
# slice, after the router's second pass, AO221x1 sat under 42 times its share of the
# violations on M1 and M2, and AO222x2, AO32x1, OA222x2, OA211x2 and AND5x1 under 4 to
# 18 times theirs. Every stage that places cells sets the same padding.
proc pad_cells {} {
  if {[info exists ::env(PAD_MASTERS)]} {
    set_placement_padding -masters $::env(PAD_MASTERS) -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  }
}
