# Extraction with the cuts' resistance

# Give each cut layer the kit's via resistance, which its RC table holds in kilohms for
# the timer only, before extracting. Without it the vias extract as shorts, and sign-off,
# which counts them, found five slew misses on route-top-3 that the flow had met.
proc extract_with_cuts {spef} {
  set tech [ord::get_db_tech]
  set handle [open $::env(KIT)/setRC.tcl]
  set cuts 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $handle
  if {$cuts == 0} {
    error "no via resistance in $::env(KIT)/setRC.tcl"
  }
  puts "extract: $cuts cut layers with the kit's via resistance"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  write_spef $spef
}
