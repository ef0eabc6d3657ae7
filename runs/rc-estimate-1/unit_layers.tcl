# The estimator's own length per layer: one layer at 1 fF/um, the others at zero
set out $::env(OUT)
read_db $::env(BUILD_DIR)/global_route.odb
source flow/libs.tcl
source $::env(KIT)/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach unit $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 1e-3 -capacitance [expr {$layer eq $unit ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out/unit_$unit.spef
}
puts "done"
