# Global-route overflow as a picture, on the die with its macros
#   ODB=4_cts.odb REPORT=congestion.rpt OUT=picture.svg openroad -exit -no_init -no_splash scripts/congestion_picture.tcl
foreach name {ODB REPORT OUT} {
  if {![info exists ::env($name)] || ($name ne "OUT" && ![file exists $::env($name)])} {
    puts "congestion_picture: FAIL no $name"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set scale [expr {1000.0 / $width}]

proc rect {x0 y0 x1 y1 style} {
  global scale height
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="%s"/>} \
    [expr {$x0 * $scale}] [expr {($height - $y1) * $scale}] \
    [expr {max(1.0, ($x1 - $x0) * $scale)}] [expr {max(1.0, ($y1 - $y0) * $scale)}] $style]
}

set shapes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend shapes [rect [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] "fill:#9fd89f;stroke:#3a7a3a"]
  }
}

# each violation: a comment with the capacity, then its box; counted in bins
# of 20 um, red where some edge has no track at all (over a macro)
set bin 20.0
set handle [open $::env(REPORT)]
set capacity -1
set blocked 0
set crowded 0
while {[gets $handle line] >= 0} {
  if {[regexp {capacity:(\d+)} $line -> capacity]} continue
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$capacity < 0} {
      puts "congestion_picture: FAIL a box without its capacity in $::env(REPORT)"
      exit 1
    }
    set key [list [expr {int($x0 / $bin)}] [expr {int($y0 / $bin)}]]
    dict incr count $key
    if {$capacity == 0} {
      dict set over $key 1
      incr blocked
    } else {
      incr crowded
    }
    set capacity -1
  }
}
close $handle
if {[info exists count]} {
  dict for {key edges} $count {
    lassign $key i j
    set color [expr {[dict exists $over $key] ? "#d01010" : "#f09000"}]
    set opacity [expr {min(1.0, 0.25 + $edges / 8.0)}]
    lappend shapes [rect [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}] \
      "fill:$color;fill-opacity:[format %.2f $opacity]"]
  }
}

set out [open $::env(OUT) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="%d">} [expr {round($height * $scale)}]]
puts $out [rect 0 0 $width $height "fill:#ffffff;stroke:#000000"]
puts $out [join $shapes \n]
puts $out "</svg>"
close $out
puts "congestion_picture: $blocked edges over macros, $crowded elsewhere"
