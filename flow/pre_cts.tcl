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

# Channels of the macro stacks. The SRAMs stand in two stacks, west and east,
# each macro 785 um (west) or up to 785 um (east) wide and 119 um tall, with
# rows of cells between them. No routing layer crosses a macro upright (its
# obstructions cover Metal1 to Metal4, and TopMetal1 carries no signal), so a
# clock wire from one gap between macros to another goes round the stack's
# end: on pass-17's tree, H-tree segments of 240 um between two gaps of the
# west stack took 0.27 to 0.36 ns each after global routing, where placement
# had estimated 0.02 ns, and made the late tail of the core tree (4.19 ns at
# global routing against 2.95 ns at the tree stage). Each gap's sinks of each
# tree are therefore taken off the tree's net onto a net of their own, driven
# by a buffer at the stack's inner edge in that gap; the tree builder builds
# each gap's tree along the gap, and reaches the gap's buffer from outside the
# stack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# stacks: macros whose x ranges overlap
set stacks {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  set joined 0
  for {set i 0} {$i < [llength $stacks]} {incr i} {
    lassign [lindex $stacks $i] x0 x1 members
    if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
      lset stacks $i [list [expr {min($x0, [lindex $box 0])}] [expr {max($x1, [lindex $box 2])}] [concat $members [list $box]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend stacks [list [lindex $box 0] [lindex $box 2] [list $box]]
  }
}
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
# gaps: between macros next to each other in a stack, each with its x range
# (both macros' span), its inner edge (the side that faces the die's centre) and
# its kind: between two macros, or the open rows above a stack's top macro
set gaps {}
foreach stack $stacks {
  lassign $stack x0 x1 members
  set members [lsort -integer -index 1 $members]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    lassign [lindex $members $i] ax0 ay0 ax1 ay1
    lassign [lindex $members $i+1] bx0 by0 bx1 by1
    if {$by0 - $ay1 < 5 * $dbu} continue
    set gx0 [expr {min($ax0, $bx0)}]
    set gx1 [expr {max($ax1, $bx1)}]
    set edge [expr {($gx0 + $gx1) / 2 < $die_center ? $gx1 + 10 * $dbu : $gx0 - 10 * $dbu}]
    lappend gaps [list $gx0 $ay1 $gx1 $by0 $edge between]
  }
  # and 60 um above the stack's top macro, where the top macro's pins may face
  lassign [lindex $members end] tx0 ty0 tx1 ty1
  set edge [expr {($tx0 + $tx1) / 2 < $die_center ? $tx1 + 10 * $dbu : $tx0 - 10 * $dbu}]
  lappend gaps [list $tx0 $ty1 $tx1 [expr {$ty1 + 60 * $dbu}] $edge top]
}
set ::clock_gaps $gaps
set channel_buffers 0
# the nets: each tree's multiplexer output. (A trial that also split the
# clock gates' outputs by gap put the registers below those gates a gap
# buffer deeper, and the tree builder's latency balance then delayed the
# gates by up to twelve buffers: the tree came out 0.5 ns later throughout.)
set channel_nets {}
foreach mux {u_core_clock_mux u_fab_clock_mux} {
  set mux_inst [$block findInst $mux.u_cell]
  if {$mux_inst eq "NULL"} {
    error "clock channels: no $mux.u_cell"
  }
  lappend channel_nets [list [[$mux_inst findITerm X] getNet] [string map {u_ "" _clock_mux ""} $mux] 1]
}
foreach entry $channel_nets {
  lassign $entry net label always
  array unset gap_sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set where -1
    for {set g 0} {$g < [llength $gaps]} {incr g} {
      lassign [lindex $gaps $g] gx0 gy0 gx1 gy1 edge kind
      # above a stack's top macro the rows are open, and sinks stay on the tree
      if {$kind eq "between" && $x >= $gx0 && $x <= $gx1 && $y > $gy0 && $y < $gy1} {
        set where $g
        break
      }
    }
    lappend gap_sinks($where) $iterm
  }
  if {!$always && [array size gap_sinks] < 2} continue
  foreach g [lsort -integer [array names gap_sinks]] {
    if {$g < 0} continue
    lassign [lindex $gaps $g] gx0 gy0 gx1 gy1 edge
    set stem ${label}_channel_$g
    set channel [odb::dbNet_create $block clknet_$stem]
    $channel setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_$stem]
    $buffer setLocation $edge [expr {($gy0 + $gy1) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $channel
    foreach iterm $gap_sinks($g) {
      $iterm disconnect
      $iterm connect $channel
    }
    incr channel_buffers
    puts [format "clock channels: %s gap %d (%.0f to %.0f um high), %d sinks" [$net getName] $g \
      [expr {$gy0 / double($dbu)}] [expr {$gy1 / double($dbu)}] [llength $gap_sinks($g)]]
  }
}
global_connect
detailed_placement
puts "clock channels: [llength $gaps] gaps between macros, $channel_buffers gap buffers"

# The clock ports. Each clock enters at the north edge and runs to its
# multiplexer near the core's centre; driven by the port's own driver (the
# specification's sg13g2_buf_4), the wire reached the core multiplexer's input
# with 0.62 ns of slew at the slow corner, and the multiplexer took 0.5 ns on
# that slew, common to every register but counted into every insertion delay.
# An sg13g2_buf_16 beside each clock port drives the run to the multiplexers.
foreach port {clk_core clk_fab test_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock ports: no port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set output [odb::dbNet_create $block clknet_port_$port]
  $output setSigType CLOCK
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $kept
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_port_$port]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts "clock ports: $port drives [llength $loads] pins through clkbuf_port_$port"
}
global_connect
detailed_placement

# Each clock multiplexer moves to the middle of its sinks' spread, where the
# tree builder puts the root of its tree: placed beside its input ports, the
# core multiplexer drove 1,116 um of wire to the root, which took 0.33 ns at
# global routing and slowed the root buffer by 0.25 ns on every register's
# insertion. The port buffers above drive the run from the ports instead.
foreach mux {u_core_clock_mux u_fab_clock_mux} {
  set inst [$block findInst $mux.u_cell]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x0 y0
  $inst setLocation $x $y
  puts [format "clock multiplexers: %s moved %.0f um to the middle of its %d sinks" $mux \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [llength $xs]]
}
detailed_placement
