source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set rows [strip_rows]
set halo 20.0

# macros in facing pairs, the lower one flipped so that both pin edges face the channel
foreach {name strip pair level} $::macro_plan {
  set inst [find_macro $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$strip eq "west"} {
    set x [expr {$core_x0 + $::corridor_width}]
  } else {
    set x [snap_down [expr {$core_x1 - $::corridor_width - $width}] $::site_width]
  }
  if {$pair == 3} {
    set y [expr {$core_y0 + [dict get $rows hv]}]
  } else {
    set y [expr {$core_y0 + [lindex [dict get $rows pairs] $pair] + $level * [dict get $rows inner]}]
  }
  set orientation [expr {$level == 0 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # halo toward the centre
  if {$strip eq "west"} {
    set halo_x0 [expr {$x + $width}]
  } else {
    set halo_x0 [expr {$x - $halo}]
  }
  odb::dbBlockage_create $block [expr {round($halo_x0 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($halo_x0 + $halo) * $dbu)}] [expr {round(($y + $::macro_height) * $dbu)}]
  set extent($strip,$pair,$level) [list $x [expr {$x + $width}]]
  set top($strip) [expr {max([info exists top($strip)] ? $top($strip) : 0.0, $y + $::macro_height)}]
}

# the corridors beside the strips carry routing only
set core_x1_dbu [$core xMax]
foreach strip {west east} {
  if {$strip eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + round($::corridor_width * $dbu)}]
  } else {
    set x0 [expr {$core_x1_dbu - round($::corridor_width * $dbu)}]
    set x1 $core_x1_dbu
  }
  odb::dbBlockage_create $block $x0 [$core yMin] $x1 [expr {round($top($strip) * $dbu)}]
}

# soft blockages at the channel mouths keep the placer from crowding them
set mouth 40.0
foreach strip {west east} {
  foreach pair {0 1 2} {
    lassign $extent($strip,$pair,0) lower_x0 lower_x1
    lassign $extent($strip,$pair,1) upper_x0 upper_x1
    set y0 [expr {$core_y0 + [lindex [dict get $rows pairs] $pair] + $::macro_height}]
    set y1 [expr {$core_y0 + [lindex [dict get $rows pairs] $pair] + [dict get $rows inner]}]
    if {$strip eq "west"} {
      set x0 [expr {max($lower_x1, $upper_x1)}]
      set x1 [expr {$x0 + $mouth}]
    } else {
      set x1 [expr {min($lower_x0, $upper_x0)}]
      set x0 [expr {$x1 - $mouth}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# the bus channels hold only the pass-through repeaters
lassign [dict get $rows bus] bus_y0 bus_y1
foreach strip {west east} {
  lassign $extent($strip,1,1) below_x0 below_x1
  lassign $extent($strip,2,0) above_x0 above_x1
  set x0 [expr {min($below_x0, $above_x0)}]
  set x1 [expr {max($below_x1, $above_x1)}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
    [expr {round(($core_y0 + $bus_y0) * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round(($core_y0 + $bus_y1) * $dbu)}]]
  $blockage setSoft
}
