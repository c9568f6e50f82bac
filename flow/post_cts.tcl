# the tree builder's tree is edited first (flow/clock_tree_edits.tcl): gates' first
# buffers, drivers over eight sinks, far registers, long clock wires, leaf
# sizes and the balance of every register group
source [file join $::env(RODNA_ROOT) flow clock_tree_edits.tcl]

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

# Early branch, drawn round the macro stacks, whose gaps hold every macro's
# clock pins (each SRAM's pins face a gap, and its collar's macro clock gate
# stands beside its A_BIST_CLK pin): a root buffer beside the multiplexer, a
# trunk with an sg13g2_buf_16 every 200 um (as the core tree's trunks have
# them) to the stack's inner edge at the height of its middle gap, and there
# two side buffers, one for the A_CLK pins and one for the macros' clock
# gates, whose A_BIST_CLK output comes a gate later. Each side buffer drives,
# up and down the stack's inner edge, one buffer of its kind in each gap that
# holds macro pins, and that buffer drives the gap's pins along the gap. No
# wire of the branch crosses a macro: release 1.0's strip buffers stood at the
# middle of each stack and drove every pin of the stack over the macros,
# which routing had to go round, and routing took 0.2 to 0.4 ns off the leads
# that the tree stage had set. Wires over 250 um get repeaters, and
# flow/clock_balance.tcl (STEP=srams) then delays each pin to its lead.
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set sram_root_net [clock_net sram_clock_root]
set root_location [$root_driver getLocation]
add_buffer sg13g2_buf_16 sram_clock_root_buffer $root_location $root_net $sram_root_net
# the gaps of flow/pre_cts.tcl ({x0 y0 x1 y1 inner_edge}), in which each pin lies
proc pin_gap {iterm} {
  lassign [pin_location $iterm] x y
  for {set g 0} {$g < [llength $::clock_gaps]} {incr g} {
    lassign [lindex $::clock_gaps $g] gx0 gy0 gx1 gy1
    if {$x >= $gx0 - 5000 && $x <= $gx1 + 5000 && $y >= $gy0 - 5000 && $y <= $gy1 + 5000} {
      return $g
    }
  }
  error "sram clocks: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies in no gap between macros"
}
set spacing [expr {200 * $dbu}]
# The branch's buffers and its runs up and down a stack stand 20 um further
# from the stack than the gaps' inner edge (10 um from the macros), 30 um
# from them. On pass-22 the runs at the edge routed slower than the tree
# stage had estimated, relative to the registers: the west side's run from
# y = 709 to 898 um at x = 929 um (the stack's edge at 920 um) by 0.06 ns,
# and the east side's run down to the os gap at x = 1677 um, beside os_1's
# edge at 1683 um, by 0.075 ns, against 0.02 to 0.03 ns for the branch's
# other stages; their A_BIST_CLK leads lost 0.14 and 0.11 ns.
proc branch_x {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set shift [expr {20 * [$block getDbUnitsPerMicron]}]
  return [expr {$edge < ([$die xMin] + [$die xMax]) / 2 ? $edge + $shift : $edge - $shift}]
}
set sides [dict create]
dict for {name pins} $::sram_macros {
  set g [pin_gap [dict get $pins clock]]
  set edge [lindex $::clock_gaps $g 4]
  dict lappend sides [expr {$edge < $die_center ? "west" : "east"}] $name
}
dict for {side names} $sides {
  set gap_list {}
  foreach name $names {
    foreach pin {clock gate} {
      set g [pin_gap [dict get $::sram_macros $name $pin]]
      if {$g ni $gap_list} {
        lappend gap_list $g
      }
    }
  }
  set heights [lsort -real [lmap g $gap_list {expr {([lindex $::clock_gaps $g 1] + [lindex $::clock_gaps $g 3]) / 2.0}}]]
  set center_y [lindex $heights [expr {[llength $heights] / 2}]]
  set center_x [branch_x [lindex $::clock_gaps [lindex $gap_list 0] 4]]

  # repeaters down from the root, then across to the stack's inner edge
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
      add_buffer sg13g2_buf_16 sram_clock_${side}_trunk_${stage}_buffer $location $input $output
      set input $output
      incr stage
    }
  }
  set side_nets {}
  foreach pin {clock gate} {
    set suffix [expr {$pin eq "clock" ? "" : "_gate"}]
    set side_net [clock_net sram_clock_${side}$suffix]
    set side_buffer($side,$pin) [add_buffer sg13g2_buf_16 sram_clock_${side}${suffix}_buffer [list $center_x $center_y] $input $side_net]
    lappend side_nets $side_net
    foreach g $gap_list {
      set gap_net [clock_net sram_clock_${side}${suffix}_gap_$g]
      set gap_y [expr {([lindex $::clock_gaps $g 1] + [lindex $::clock_gaps $g 3]) / 2}]
      add_buffer sg13g2_buf_8 sram_clock_${side}${suffix}_gap_${g}_buffer [list [branch_x [lindex $::clock_gaps $g 4]] $gap_y] $side_net $gap_net
      lappend side_nets $gap_net
      foreach name $names {
        set iterm [dict get $::sram_macros $name $pin]
        if {[pin_gap $iterm] == $g} {
          $iterm connect $gap_net
        }
      }
    }
  }
  # the side buffers' runs up and down the edge, and the gaps' runs along
  # the gap, through repeaters where they are over 250 um
  # no wire of the branch crosses a macro
  repeat_long_wires $side_nets 1
}
global_connect

# Each pin's lead over the core registers' mean arrival is set by delay
# chains, measured as the project's clock-tree check measures the leads
clock_balance srams

# Any lead still over the aim by more than 0.04 ns is brought down with
# buffers: first in front of a side's buffer while every pin of that side is
# early, then in front of single pins; each takes as many buffers as keep it
# at most 0.03 ns under the aim, since nothing here raises a lead. The leads
# are measured by the project's clock-tree check in a session of its own, at
# the slow corner in functional mode, on the legalized database: in this
# session both corners and the flow's constraints are loaded, which moved
# some leads by 0.3 ns against that measure, and pass-21's trims, measured
# where they had been put down, lost 0.02 to 0.065 ns once legalized.
# Each kind of pin is aimed at the tree stage's aim for it (sram_tree_aim in
# flow/clock_tree_edits.tcl), which allows for what routing takes off.
set aim(clock) [sram_tree_aim clock]
set aim(gate) [sram_tree_aim gate]
puts "sram clocks: tree-stage aims A_CLK $aim(clock) ns, A_BIST_CLK $aim(gate) ns"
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
  # legalized first, as the stage's database will be: the trims stand at
  # their pins, which lie on the macros' edges
  detailed_placement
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
      set count [expr {int(floor(($least - $aim($pin) + 0.03) / $step))}]
      if {$least > $aim($pin) + 0.05 && $count >= 1} {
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
      set count [expr {int(floor(($lead - $aim($pin) + 0.03) / $step))}]
      if {$lead > $aim($pin) + 0.04 && $count >= 1} {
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
# TREE_STAGE_ONLY stops here, for trials of the tree alone
if {[info exists ::env(TREE_STAGE_ONLY)]} {
  return
}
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
# the leads as the stage leaves them, after repair and legalization
measure_leads 10
