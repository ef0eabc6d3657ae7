# Extraction of a routed database
#
# Extraction takes the router's patches off the database in memory, so a stage that goes
# on to route reads parasitics written by this script in a session of its own.
read_db $::env(BUILD_DIR)/$::env(INPUT).odb
source flow/cuts.tcl
extract_with_cuts $::env(BUILD_DIR)/$::env(INPUT)_cuts.spef
