# Wire parasitics for the estimates of placement, the tree and global routing.
# The per-micron figures are the platform's correlation to OpenRCX. Sign-off
# extracts with OpenRCX and scales capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one, and the technology LEF gives every cut 20 ohm (the
# platform's figure is 2), so the estimates take the same corner scaling and
# cut resistances.
set corner_scale {slow 1.12 fast 0.88}
set metal_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# kilohm per cut
set cut_resistance {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}

foreach name $::env(CORNERS) {
  set scale [expr {[dict exists $corner_scale $name] ? [dict get $corner_scale $name] : 1.0}]
  foreach {layer resistance capacitance} $metal_rc {
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $cut_resistance {
    set_layer_rc -corner $name -via $via -resistance $resistance
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
