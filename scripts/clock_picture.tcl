# usage: tclsh scripts/clock_picture.tcl FOLDER PICTURE.png [TREE] [LOW HIGH]
# Draws a clock tree from the files that scripts/clock_arrivals.tcl writes
# with OUT=FOLDER: macros in grey, each clock net's driver-to-load segment and
# each register as a dot, coloured by the load's arrival from blue (LOW, by
# default the tree's earliest register) through green to red (HIGH, its
# latest). TREE is core (default) or fabric. The PNG is written by this
# script itself (zlib from Tcl), so it needs nothing beyond tclsh.

lassign $argv folder picture tree low high
if {$folder eq "" || $picture eq ""} {
  puts stderr "usage: tclsh scripts/clock_picture.tcl FOLDER PICTURE.png [TREE] [LOW HIGH]"
  exit 2
}
if {$tree eq ""} {
  set tree core
}

proc rows {path} {
  if {![file readable $path]} {
    puts stderr "clock_picture: FAIL cannot read $path"
    exit 2
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set macros {}
foreach line [rows $folder/macros.csv] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "die"} {
    lassign $fields -> die_w die_h
  } else {
    lappend macros [lrange $fields 1 4]
  }
}
set registers {}
foreach line [lrange [rows $folder/registers.csv] 1 end] {
  set fields [split $line ,]
  if {[lindex $fields 0] ne $tree} continue
  lappend registers [list [lindex $fields 3] [lindex $fields 4] [lindex $fields 5]]
}
if {![llength $registers]} {
  puts stderr "clock_picture: FAIL no $tree register in $folder/registers.csv"
  exit 2
}
set arrivals [lmap register $registers {lindex $register 2}]
if {$low eq ""} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
}
set segments {}
foreach line [lrange [rows $folder/stages.csv] 1 end] {
  set fields [split $line ,]
  if {[lindex $fields 0] ne $tree || [lindex $fields 9] eq ""} continue
  lappend segments [list {*}[lrange $fields 4 7] [lindex $fields 9] [lindex $fields 3]]
}

set width 1200
set scale [expr {($width - 20) / $die_w}]
set height [expr {int($die_h * $scale) + 60}]
set image [lrepeat $height [lrepeat $width {0 0 0}]]

proc put {x y colour} {
  global image width height
  if {$x < 0 || $y < 0 || $x >= $width || $y >= $height} return
  lset image $y $x $colour
}
proc point {x y} {
  global scale height
  return [list [expr {int(10 + $x * $scale)}] [expr {int($height - 50 - $y * $scale)}]]
}
proc colour {value} {
  global low high
  set t [expr {$high > $low ? ($value - $low) / double($high - $low) : 0.5}]
  set t [expr {min(1.0, max(0.0, $t))}]
  if {$t < 0.5} {
    set u [expr {$t * 2}]
    return [list 0 [expr {int(255 * $u)}] [expr {int(255 * (1 - $u))}]]
  }
  set u [expr {($t - 0.5) * 2}]
  return [list [expr {int(255 * $u)}] [expr {int(255 * (1 - $u))}] 0]
}
proc line {x0 y0 x1 y1 colour} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {-abs($y1 - $y0)}]
  set sx [expr {$x0 < $x1 ? 1 : -1}]
  set sy [expr {$y0 < $y1 ? 1 : -1}]
  set error [expr {$dx + $dy}]
  while {1} {
    put $x0 $y0 $colour
    if {$x0 == $x1 && $y0 == $y1} break
    set e2 [expr {2 * $error}]
    if {$e2 >= $dy} {
      incr error $dy
      incr x0 $sx
    }
    if {$e2 <= $dx} {
      incr error $dx
      incr y0 $sy
    }
  }
}

# macros, filled grey
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lassign [point $x0 $y1] px0 py0
  lassign [point $x1 $y0] px1 py1
  for {set y $py0} {$y <= $py1} {incr y} {
    for {set x $px0} {$x <= $px1} {incr x} {
      put $x $y {60 60 60}
    }
  }
}
# segments as L-shapes, then the registers on top
foreach segment $segments {
  lassign $segment x0 y0 x1 y1 value master
  lassign [point $x0 $y0] px0 py0
  lassign [point $x1 $y1] px1 py1
  set c [colour $value]
  line $px0 $py0 $px1 $py0 $c
  line $px1 $py0 $px1 $py1 $c
  if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} {
    foreach {ox oy} {-1 -1 0 -1 1 -1 -1 0 0 0 1 0 -1 1 0 1 1 1} {
      put [expr {$px1 + $ox}] [expr {$py1 + $oy}] {255 255 255}
    }
  }
}
foreach register $registers {
  lassign $register x y value
  lassign [point $x $y] px py
  put $px $py [colour $value]
}
# colour scale along the bottom
for {set x 10} {$x < $width - 10} {incr x} {
  set c [colour [expr {$low + ($high - $low) * ($x - 10) / double($width - 20)}]]
  for {set y [expr {$height - 30}]} {$y < $height - 10} {incr y} {
    put $x $y $c
  }
}

# PNG: signature, IHDR, one IDAT of filter-0 rows, IEND
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $image {
  append raw \x00
  foreach pixel $row {
    append raw [binary format ccc {*}$pixel]
  }
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $picture wb]
puts -nonewline $file $png
close $file
puts [format "clock_picture: %s tree, %d registers, %d segments, blue %.3f ns to red %.3f ns, %s" \
  $tree [llength $registers] [llength $segments] $low $high $picture]
