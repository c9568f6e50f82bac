# taps: block pins on the ring's TopMetal2 sides, three north and three south a rail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set layer [[$block getTech] findLayer TopMetal2]
set tap_width [expr {10 * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend sides [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  foreach side $sides {
    lassign $side y0 y1 x_min x_max
    foreach share {0.1667 0.5 0.8333} {
      # on the 10 nm grid: pass-8's pins off the kit's 5 nm drawing grid broke topmetal2_pin_Offgrid
      set x [expr {round($share * $die_width / 10.0) * 10 - $tap_width / 2}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x $y0 [expr {$x + $tap_width}] $y1
      $pin setPlacementStatus FIRM
    }
  }
}
