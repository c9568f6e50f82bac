# Nets with two or more pins and no wires. The detailed router reports
# violations on the nets that it routes, and nothing on a net that global
# routing never gave it (pass-15: a delay cell's net that the ECO created
# before incremental global routing began).
proc unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
