uplevel #0 {source /opt/signoff/sdc.tcl}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {master name location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[lmap value $location {expr {round($value)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# The tree builder places the first buffer below a clock gate where the
# gate's sinks centre, which can fall inside a macro, and legalizing then
# moves it out across the macro (wc_c_b_collar on pass-6: 132 um, so the
# gate's single-strength output drove 234 fF and clocked the collar 1.1 ns
# late). Each gate's lone buffer goes back beside the gate.
set pulled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [$inst findITerm GCLK]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) > 20 * $dbu} {
    $buffer setLocation $x $y
    incr pulled
  }
}

# Where an H-tree level's branch segments come out shorter than the buffer
# distance, the tree builder leaves that level unbuffered, so one buffer
# drives every leaf buffer below it (16 under
# u_pred_array.g_vbuf[1].g_group[1].group_clk on pass-6), over the kit's
# fanout limit of 8. Such a driver's loads are split by position, along the
# longer side of their spread, into groups of at most eight, each behind a new
# buffer at its loads' centre.
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && [llength $loads] > 8 && [string match clkbuf_* [[$driver getInst] getName]]} {
    lappend wide [list $net $driver $loads]
  }
}
set split 0
foreach entry $wide {
  lassign $entry net driver loads
  set points [lmap iterm $loads {list $iterm {*}[pin_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + 7) / 8}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group])}]
    set output [clock_net clknet_split_$split]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    add_buffer sg13g2_buf_16 clkbuf_split_$split [list $x $y] $net $output
    incr split
  }
}
puts "clock tree: [llength $wide] drivers over 8 sinks split behind $split buffers"

# Trunk buffers of an H-tree level also clock registers that stand far from
# them: on pass-10 the fabric tree's level-4 buffers drove pass-through
# registers in the bus channels up to 400 um away, at 344 ps of clock slew.
# Registers over 100 um from their driver get a buffer at their own centre,
# in groups of at most eight that span at most 60 um: pass-15 put five
# registers spread over 240 um behind one buffer (clknet_near_13), whose
# wire gave u_passthru.west_stage[91] 207 ps of clock slew at the typical
# corner and an arrival 0.51 ns after the fabric ports' mean.
proc clusters {points limit} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= 8 && max($span_x, $span_y) <= $limit)} {
    return [list $points]
  }
  # split at the widest gap along the longer side
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set cut 0
  set widest -1
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set gap [expr {[lindex $points $i+1 $axis] - [lindex $points $i $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [clusters [lrange $points 0 $cut] $limit] [clusters [lrange $points $cut+1 end] $limit]]
}

set near 0
set near_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] ||
      [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [string match clkbuf_* [[$iterm getInst] getName]]} continue
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
      lappend far_loads [list $iterm $x $y]
    }
  }
  if {![llength $far_loads]} continue
  lappend near_groups [list $net $far_loads]
}
foreach entry $near_groups {
  lassign $entry net far_loads
  foreach group [clusters $far_loads [expr {60 * $dbu}]] {
    set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    set output [clock_net clknet_near_$near]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    add_buffer sg13g2_buf_8 clkbuf_near_$near [list $x $y] $net $output
    incr near
  }
}
puts "clock tree: [llength $near_groups] drivers with far registers, $near groups of those registers behind a buffer at their centre"
detailed_placement
puts "clock gates: $pulled first buffers moved beside their gates"

# the macros with their two clock pins: A_CLK, and the CLK of the gate that drives A_BIST_CLK
set root_net ""
set ::sram_macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$pin eq "A_CLK"} {
    set root_net [$block findNet $net_name]
    dict set ::sram_macros $inst_name clock [$inst findITerm A_CLK]
  } else {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "A_BIST_CLK"} {
        dict set ::sram_macros [[$iterm getInst] getName] gate [$inst findITerm CLK]
      }
    }
  }
}
if {[dict size $::sram_macros] != 13} {
  error "sram clocks: [dict size $::sram_macros] macros found with both clock pins"
}
set root_driver ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
if {![string match u_core_clock_mux?u_cell [$root_driver getName]]} {
  error "sram clocks: [$root_net getName] is not the core clock multiplexer's output"
}

# early branch: a root buffer beside the multiplexer, a trunk with a repeater
# every 400 um to each side's strip of macros, and there two strip buffers:
# one driving the A_CLK pins and one the macros' clock gates, whose
# A_BIST_CLK output comes a gate later. On pass-13, with every trim buffer
# taken off, the A_CLK leads were 0.47 to 0.62 ns and the A_BIST_CLK leads
# 0.30 to 0.41 ns, behind one per-macro buffer (0.3 ns at the slow corner,
# from the strip's slew) and then the gate (0.2 ns): a branch that can only
# be delayed had no way up. Pass-15 fed the gates from their own strip buffer
# but kept a per-macro buffer ahead of each A_CLK pin, and the west strip's
# A_CLK leads ended at 0.38 ns with all of the side's trims taken off, where
# its gates, a buffer shallower, ended at 0.51 to 0.53 ns. Both strips now
# drive their pins directly (A_CLK is 3.8 fF), and trims set both.
set sram_root_net [clock_net sram_clock_root]
set root_location [$root_driver getLocation]
add_buffer sg13g2_buf_16 sram_clock_root_buffer $root_location $root_net $sram_root_net
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
dict for {name pins} $::sram_macros {
  lassign [pin_location [dict get $pins clock]] x y
  dict lappend sides [expr {$x < $die_center ? "west" : "east"}] $name
}
set spacing [expr {400 * $dbu}]
dict for {side names} $sides {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [pin_location [dict get $::sram_macros $name clock]] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # repeaters down from the root, then across to the strip
  lassign $root_location root_x root_y
  set corners [list [list $root_x $root_y] [list $root_x $center_y] [list $center_x $center_y]]
  set input $sram_root_net
  set stage 0
  foreach {from to} {0 1 1 2} {
    lassign [lindex $corners $from] x0 y0
    lassign [lindex $corners $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $spacing)}]
    for {set i 1} {$i <= $count} {incr i} {
      set share [expr {double($i) / ($count + 1)}]
      set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set output [clock_net sram_clock_${side}_trunk_$stage]
      add_buffer sg13g2_buf_8 sram_clock_${side}_trunk_${stage}_buffer $location $input $output
      set input $output
      incr stage
    }
  }
  set side_net [clock_net sram_clock_$side]
  set side_buffer($side,clock) [add_buffer sg13g2_buf_16 sram_clock_${side}_buffer [list $center_x $center_y] $input $side_net]
  set gate_net [clock_net sram_clock_${side}_gate]
  set side_buffer($side,gate) [add_buffer sg13g2_buf_16 sram_clock_${side}_gate_buffer [list $center_x $center_y] $input $gate_net]
  foreach name $names {
    set pins [dict get $::sram_macros $name]
    [dict get $pins clock] connect $side_net
    [dict get $pins gate] connect $gate_net
  }
}
global_connect

# Each pin's lead over the registers' mean arrival is brought to the aim with
# buffers: first in front of a side's buffer while every pin of that side is
# early, then in front of single pins. The leads are measured by the
# project's clock-tree check in a session of its own, at the slow corner in
# functional mode: in this session both corners and the flow's constraints
# are loaded, which moved some leads by 0.3 ns against that measure.
set aim $::env(SRAM_CLOCK_LEAD)
set added 0
set step 0.11

proc delay_pin {iterm name count} {
  for {set i 0} {$i < $count} {incr i} {
    set input [$iterm getNet]
    set delayed [clock_net ${name}_$i]
    $iterm disconnect
    $iterm connect $delayed
    add_buffer sg13g2_buf_2 ${name}_${i}_buffer [pin_location $iterm] $input $delayed
  }
}

proc measure_leads {round} {
  set snapshot $::env(RESULTS_DIR)/4_1_sram_clocks.odb
  write_db $snapshot
  catch {exec env ODB=$snapshot CORNER=slow openroad -exit -no_init -no_splash \
    $::env(RODNA_ROOT)/scripts/clock_tree.tcl 2>@1} output
  file delete $snapshot
  array unset ::sram_lead
  foreach line [split $output \n] {
    if {[regexp {lead\s+(\S+)\s+(A_CLK|A_BIST_CLK)\s+(-?[0-9.]+) ns} $line -> macro pin lead] ||
        [regexp {^FAIL (\S+) (A_CLK|A_BIST_CLK) lead (-?[0-9.]+) ns} $line -> macro pin lead]} {
      set ::sram_lead($macro,[expr {$pin eq "A_CLK" ? "clock" : "gate"}]) $lead
      puts [format "sram clock lead, round %d: %s %s %.3f ns" $round $macro $pin $lead]
    }
  }
  if {[array size ::sram_lead] != 26} {
    error "sram clocks: the clock-tree check gave [array size ::sram_lead] leads\n$output"
  }
}

proc short_name {name} {
  return [lindex [split $name ./] 0]
}

# A side's branch is one of its strip buffers, for the A_CLK pins (clock,
# trims sram_clock_<side>_trim_*) or for the gates (gate,
# sram_clock_<side>_gate_trim_*).
for {set round 0} {$round < 5} {incr round} {
  measure_leads $round
  set changed 0
  dict for {side names} $sides {
    foreach pin {clock gate} {
      set least [tcl::mathfunc::min {*}[lmap name $names {set ::sram_lead([short_name $name],$pin)}]]
      if {$least > $aim + 0.05} {
        set count [expr {max(1, round(($least - $aim) / $step))}]
        set stem [expr {$pin eq "clock" ? "sram_clock_${side}_trim_$round" : "sram_clock_${side}_gate_trim_$round"}]
        delay_pin [$side_buffer($side,$pin) findITerm A] $stem $count
        incr changed
        incr added $count
      }
    }
  }
  if {!$changed} break
}
for {set round 5} {$round < 10} {incr round} {
  if {$round > 5} {
    measure_leads $round
  }
  set changed 0
  dict for {name pins} $::sram_macros {
    foreach pin {clock gate} {
      set lead $::sram_lead([short_name $name],$pin)
      if {$lead > $aim + 0.04} {
        set count [expr {max(1, round(($lead - $aim) / $step))}]
        delay_pin [dict get $pins $pin] sram_clock_[string map {. _ / _} $name]_${pin}_trim_$round $count
        incr changed
        incr added $count
      }
    }
  }
  if {!$changed} break
}
global_connect
set low [lsort -real [lmap key [array names ::sram_lead] {set ::sram_lead($key)}]]
puts [format "sram clocks: leads %.3f to %.3f ns at the slow corner, %d trim buffers" [lindex $low 0] [lindex $low end] $added]

# In the scan modes test_clk drives both trees, and the fabric tree is about
# 1.7 ns shallower than the core tree, which breaks the test clock's port
# skew. Delay cells on the fabric multiplexer's test input close the gap in
# those modes alone.
proc measure_test_clock {} {
  set snapshot $::env(RESULTS_DIR)/4_1_test_clock.odb
  write_db $snapshot
  catch {exec env ODB=$snapshot CORNER=slow MODE=shift openroad -exit -no_init -no_splash \
    $::env(RODNA_ROOT)/scripts/clock_tree.tcl 2>@1} output
  file delete $snapshot
  if {![regexp {test clock: core tree mean (\S+) ns, fabric tree mean (\S+) ns, gap (-?[0-9.]+) ns} $output -> core fabric gap]} {
    error "test clock: the clock-tree check gave no gap\n$output"
  }
  puts [format "test clock: core %.3f ns, fabric %.3f ns, gap %.3f ns" $core $fabric $gap]
  return $gap
}

set fabric_mux ""
foreach inst $::clock_muxes {
  if {[string match u_fab_clock_mux?u_cell [$inst getName]]} {
    set fabric_mux $inst
  }
}
if {$fabric_mux eq ""} {
  error "test clock: no fabric clock multiplexer"
}
set delay_cells 0
set ::test_clock_delay_cells {}
for {set round 0} {$round < 4} {incr round} {
  set gap [measure_test_clock]
  if {$gap < 0.3} break
  set iterm [$fabric_mux findITerm A1]
  for {set i 0} {$i < max(1, round($gap / 0.6))} {incr i} {
    set input [$iterm getNet]
    set delayed [clock_net test_clock_fabric_delay_$delay_cells]
    $iterm disconnect
    $iterm connect $delayed
    set cell [add_buffer sg13g2_dlygate4sd3_1 test_clock_fabric_delay_${delay_cells}_cell \
      [pin_location $iterm] $input $delayed]
    lappend ::test_clock_delay_cells $cell
    incr delay_cells
  }
}
# kept only once they are joined to the supplies, which global_connect skips
# on cells marked dont_touch
global_connect
foreach cell $::test_clock_delay_cells {
  $cell setDoNotTouch true
}
puts "test clock: $delay_cells delay cells ahead of the fabric multiplexer"

foreach inst $::clock_muxes {
  $inst setDoNotTouch true
}

# constraints again with the tree built, then timing repair at both corners
# (at global level, since the flow sources this file inside a procedure)
set ::clock_tree_built 1
uplevel #0 [list source $::env(RODNA_SDC)]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
