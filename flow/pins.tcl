source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# port names in bit order, one pattern after another
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# ports spread evenly along a north or south stretch, on Metal2
proc place_row {names x0 x1 y} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [snap_down [expr {$x0 + ($index + 0.5) * $step}] $::site_width]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# ports stacked along a west or east stretch, pairs of bits on Metal3 and Metal5.
# At one pair a track the 137 pass-through bits overflowed the gcells at the edge,
# so pairs stand every second track.
proc place_column {names x y_middle} {
  set count [expr {([llength $names] + 1) / 2}]
  set y0 [snap_down [expr {$y_middle - $count * 0.42}] 0.42]
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($index / 2) * 0.84}]
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# north: AHB-Lite, then clocks, resets and test, then the entropy decoder
set ahb [port_names {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set control [port_names {rst_fab_n clk_fab clk_core rst_core_n test_clk scan_en scan_in* scan_out* tck trst_n tms tdi tdo}]
set decoder [port_names {ed_valid ed_ready ed_kind* ed_last ed_data*}]
place_row $ahb [expr {0.08 * $die_width}] [expr {0.40 * $die_width}] $die_height
place_row $control [expr {0.42 * $die_width}] [expr {0.56 * $die_width}] $die_height
place_row $decoder [expr {0.58 * $die_width}] [expr {0.92 * $die_width}] $die_height

# south, between the strips' halos: memory read west of the middle, memory write east of it
set west_inner [expr {$core_x0 + $::corridor_width + 784.48 + 20.0}]
set east_inner [expr {$core_x1 - $::corridor_width - 784.48 - 20.0}]
set middle [expr {($west_inner + $east_inner) / 2}]
place_row [port_names {mr_req_valid mr_req_ready mr_req_len* mr_req_addr* mr_rsp_valid mr_rsp_ready mr_rsp_data*}] \
  $west_inner [expr {$middle - 10.0}] 0.0
place_row [port_names {mw_valid mw_ready mw_strb* mw_addr* mw_data*}] [expr {$middle + 10.0}] $east_inner 0.0

# pass-through at the height of the bus channels
lassign [dict get [strip_rows] bus] bus_y0 bus_y1
set bus_middle [expr {$core_y0 + ($bus_y0 + $bus_y1) / 2}]
place_column [port_names {de_in*}] 0.0 $bus_middle
place_column [port_names {de_out*}] $die_width $bus_middle
