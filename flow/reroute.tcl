# A held route of a repair stage in a fresh session (fresh_route in flow/repair.tcl):
# read the database that the previous session wrote, route the listed nets with the
# rest held, and finish the stage, or hand on to the next fresh session
source flow/repair.tcl
set stage $::env(FRESH_STAGE)
set round $::env(FRESH_ROUND)
set base $::env(BUILD_DIR)/${stage}_fresh$round
open_level $base.odb
set handle [open $base.txt]
lassign [read $handle] names extra
close $handle
unroute_nets $names
lassign [held_route $stage $names] violations names reason
if {$violations != 0} {
  fresh_route $stage [expr {$round + 1}] $names $reason $extra
} else {
  finish_routed $stage $extra $round
}
