# Karri-CMP wire parasitics by corner

# Capacitance per unit length (pF/um) of each routing layer at each corner,
# fitted to sign-off's extraction of the routed block (runs/rc_correlation.rst).
# Metal5 carries the long nets over the SRAMs between the macro grids' straps
# and reads 2.2 times the platform's value there. Resistance (kohm/um) is the
# platform's, which sign-off's extraction does not scale.
set capacitance {
  slow {Metal2 1.525E-04 Metal3 1.824E-04 Metal4 1.759E-04 Metal5 1.883E-04 TopMetal1 1.535E-04 signal 1.738E-04}
  fast {Metal2 1.070E-04 Metal3 1.280E-04 Metal4 1.234E-04 Metal5 1.321E-04 TopMetal1 1.077E-04 signal 1.219E-04}
}
set resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04 TopMetal1 1.28049E-05}

foreach corner $::env(CORNERS) {
  set caps [dict get $capacitance $corner]
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {layer res} $resistance {
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [dict get $caps $layer]
  }

  # Placement estimates: the layers' mean, weighted by the routed lengths
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [dict get $caps signal]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [dict get $caps Metal4]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
