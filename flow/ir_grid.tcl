# Power grid resistances for the drop analyses

# Use sign-off's resistances: the platform's, with M8 and M9 like M7. The
# session reads no setRC.tcl, because the solver takes set_layer_rc values
# ahead of the database's.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Set every layer's resistance, with the given layers made ideal
proc ideal_layers {layers} {
  set tech [ord::get_db_tech]
  dict for {layer value} $::ohms {
    [$tech findLayer $layer] setResistance [expr {$layer in $layers ? 1e-6 : $value}]
  }
}
