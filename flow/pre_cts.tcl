# The SRAMs are clocked ahead of the registers, so their clock pins (A_CLK, and
# the clock gate of each A_BIST_CLK) leave the nets that the tree builder
# balances. post_cts.tcl joins them to an early branch.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set pin A_CLK
  } elseif {[string match *u_macro_clock_gate?u_cell $name]} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  lappend ::sram_clock_pins [list $name $pin [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off the tree"
if {[llength $::sram_clock_pins] != 26} {
  error "expected the A_CLK pins and macro clock gates of 13 SRAMs"
}

# the tree builder buffers the multiplexers' inputs, which dont_touch forbids;
# the multiplexers are kept again once the tree is built
set ::clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*_clock_mux?u_cell [$inst getName]]} {
    $inst setDoNotTouch false
    lappend ::clock_muxes $inst
  }
}

# Global placement leaves a clock gate beside its enable logic, up to 700 um
# from the registers that it clocks, and the gate's single-strength output
# then drives the whole span to its subtree. Each gate is moved to the mean of
# its sink pins (a macro gate to its A_BIST_CLK pin) ahead of the tree.
set moved 0
set far 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  $inst setLocation $x $y
  incr moved
}
puts [format "clock gates: %d moved to their sinks, farthest by %.0f um" $moved \
  [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]]

# The kept mode buffers are dont_touch, and the resizer's hold repair stops
# with an error when the one load that it must delay is such a cell
# (RSZ-3009 at global routing, on u_mbist.active_q into
# u_mbist.u_active_buf.u_cell/A, in a trial of the tree that groups far
# registers by span). Each gets a plain buffer ahead of its input, in front of
# which hold repair can place its delay cells; the kept cell stays as it was.
set block [ord::get_db_block]
foreach name {u_tap.u_test_mode_buf.u_cell u_mbist.u_active_buf.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "kept mode buffer $name not found"
  }
  set iterm [$inst findITerm A]
  set input [$iterm getNet]
  set stem [string map {. _} [file rootname [file rootname $name]]]_keep_input
  set net [odb::dbNet_create $block $stem]
  # odb refuses to reconnect a dont_touch cell's pin (ODB-0370)
  $inst setDoNotTouch false
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch true
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${stem}_buffer]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
}
global_connect
detailed_placement
puts "kept mode buffers: a plain buffer ahead of each"
