# usage (from flow/clock_tree_edits.tcl and flow/post_cts.tcl, in a session of its own):
#   ODB=snapshot.odb EDITS=edits.tcl STEP=registers|srams [LEAD=0.525] [LEAD_GATE=0.525] \
#     openroad -exit -no_init -no_splash flow/clock_balance.tcl
# Balances the clock trees of a snapshot as the project's clock-tree check
# times them (slow corner, functional mode, the platform's placement
# parasitics, derates off), and writes the edits as Tcl for the flow to replay
# on its own database: 'clock_resize INST MASTER' and
# 'clock_pad INST PIN {{MASTER NAME} ...}', each chain ahead of the pin, its
# first cell nearest the driver.
#
# STEP=registers: every driver that clocks registers alone takes the smallest
# of sg13g2_buf_4, _8 and _16 whose output slew stays within 0.15 ns; then each
# subtree of each tree is delayed at its input until its latest register meets
# the tree's latest, from the root down, so that one delay serves every
# register below it.
# STEP=srams: each SRAM clock pin (A_CLK, and A_BIST_CLK through its gate) is
# delayed until it leads the core registers' mean by LEAD (A_CLK) or
# LEAD_GATE (A_BIST_CLK), within the step that the check tolerates.
# Delays are chains of delay cells and buffers whose delay in place is
# measured after each round; the rounds follow the changes that a new cell
# makes to its neighbours' slew.

proc stop {message} {
  puts "clock_balance: FAIL $message"
  exit 2
}
foreach name {ODB EDITS STEP} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set step $::env(STEP)
set lead [expr {[info exists ::env(LEAD)] ? $::env(LEAD) : 0.525}]
set ::lead_gate [expr {[info exists ::env(LEAD_GATE)] ? $::env(LEAD_GATE) : $lead}]
set root [file normalize [file join [file dirname [info script]] ..]]
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [list $library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend views $library/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set_thread_count 4
foreach view $views {
  if {[catch {read_liberty $view}]} {
    stop "cannot read $view"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
if {[catch {read_sdc $root/constraints/func.sdc} message]} {
  stop "func.sdc does not read: $message"
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
unset_timing_derate
set block [ord::get_db_block]
set edits {}

proc timing {} {
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# driver pin name -> {driver pin, loads}; a load is {kind pin output}, kind
# register, sram, node (a buffer, delay cell or clock gate, whose output
# continues the tree) or other
proc tree_nodes {mux} {
  set cell [get_cells -quiet -hierarchical "${mux}*" -filter "ref_name =~ sg13g2_mux2*"]
  if {[llength $cell] != 1} {
    stop "no single clock multiplexer under $mux"
  }
  set root [get_pins -of_objects $cell -filter "lib_pin_name == X"]
  set nodes [dict create]
  set order {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} continue
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {$master eq "sg13g2_antennanp"} continue
      set pin [get_property $load lib_pin_name]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend loads [list node $load $output]
        lappend pending $output
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
        set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        lappend loads [list node $load $output]
        lappend pending $output
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        lappend loads [list register $load ""]
      } elseif {[string match RM_IHPSG13_* $master] && $pin in {A_CLK A_BIST_CLK}} {
        lappend loads [list sram $load ""]
      } else {
        lappend loads [list other $load ""]
      }
    }
    set name [get_full_name $driver]
    dict set nodes $name [list $driver $loads]
    lappend order $name
  }
  return [list $root $nodes $order]
}

# what a sink's arrival is judged by: its arrival plus the offset, or for an
# A_BIST_CLK pin plus LEAD_GATE
proc sink_offset {pin offset} {
  if {[string match */A_BIST_CLK [get_full_name $pin]]} {
    return $::lead_gate
  }
  return $offset
}

# the latest sink below each driver pin: a register's arrival, or for
# STEP=srams an SRAM pin's arrival plus its lead
proc spans {nodes order kind offset} {
  set spans [dict create]
  foreach name [lreverse $order] {
    set high ""
    foreach load [lindex [dict get $nodes $name] 1] {
      lassign $load type pin output
      set value ""
      if {$type eq $kind} {
        set value [arrival $pin]
        if {$value ne ""} {
          set value [expr {$value + [sink_offset $pin $offset]}]
        }
      } elseif {$type eq "node" && [dict exists $spans [get_full_name $output]]} {
        set value [dict get $spans [get_full_name $output]]
      }
      if {$value ne ""} {
        set high [expr {$high eq "" ? $value : max($high, $value)}]
      }
    }
    if {$high ne ""} {
      dict set spans $name $high
    }
  }
  return $spans
}

proc register_arrivals {nodes} {
  set values {}
  dict for {name entry} $nodes {
    foreach load [lindex $entry 1] {
      if {[lindex $load 0] eq "register"} {
        set value [arrival [lindex $load 1]]
        if {$value ne ""} {
          lappend values $value
        }
      }
    }
  }
  return $values
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Delay units and their delay as placed, measured after each round. A chain
# always ends in an sg13g2_buf_2, so that the pin that it drives sees a sharp
# edge whatever its load (an sg13g2_buf_16 input is 16 fF): delay cells
# driving such loads directly made the next stage up to 0.2 ns slower than
# their own delay, and the balance overshot.
# (first figures: the delays measured on trials of the tree at the slow
# corner; each round measures them again)
set pad_cells [dict create sg13g2_dlygate4sd3_1 0.565 sg13g2_dlygate4sd1_1 0.225 sg13g2_buf_2 0.115]
set pad_floor 0.05
set pad_count 0
set pad_prefix [expr {$step eq "srams" ? "sram_pad" : "pad"}]
proc pad_chain {need} {
  global pad_cells pad_floor
  # a chain never exceeds the need, so that the rounds close in from below
  set last [dict get $pad_cells sg13g2_buf_2]
  if {$need < $last} {
    return [list {} 0.0]
  }
  set chain {}
  set total $last
  while {1} {
    set pick ""
    dict for {cell delay} $pad_cells {
      if {$total + $delay <= $need} {
        set pick $cell
        break
      }
    }
    if {$pick eq ""} break
    lappend chain $pick
    set total [expr {$total + [dict get $pad_cells $pick]}]
  }
  lappend chain sg13g2_buf_2
  return [list $chain $total]
}

# the chain in this session, and the edit that replays it in the flow
proc pad_pin {pin chain} {
  global pad_count pad_prefix edits
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set cells {}
  set named {}
  foreach master $chain {
    lappend named [list $master clkbuf_${pad_prefix}_$pad_count]
    set input [$iterm getNet]
    set delayed [clock_net clknet_${pad_prefix}_$pad_count]
    $iterm disconnect
    $iterm connect $delayed
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] clkbuf_${pad_prefix}_$pad_count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $delayed
    lappend cells $cell
    incr pad_count
  }
  lappend edits [list clock_pad [$inst getName] [[$iterm getMTerm] getName] $named]
  return $cells
}

proc measure_pads {added} {
  global pad_cells
  array set measured {}
  foreach inst $added {
    set name [$inst getName]
    set in [arrival [get_pins $name/A]]
    set out [arrival [get_pins $name/X]]
    if {$in ne "" && $out ne ""} {
      lappend measured([[$inst getMaster] getName]) [expr {$out - $in}]
    }
  }
  foreach master [array names measured] {
    set values $measured($master)
    dict set pad_cells $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set pad_cells [lsort -stride 2 -index 1 -real -decreasing $pad_cells]
}

# delay every subtree until its latest sink of the kind meets the target
proc pad_round {tree kind offset target} {
  lassign $tree root nodes order
  set spans [spans $nodes $order $kind $offset]
  # every sink's arrival as the round begins: timing read after an edit
  # sees the new cells without their wires
  set sink_arrival [dict create]
  foreach name $order {
    foreach load [lindex [dict get $nodes $name] 1] {
      lassign $load type pin output
      if {$type eq $kind} {
        set value [arrival $pin]
        if {$value ne ""} {
          dict set sink_arrival [get_full_name $pin] [expr {$value + [sink_offset $pin $offset]}]
        }
      }
    }
  }
  set added {}
  set pending [list [list [get_full_name $root] 0.0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry name given
    foreach load [lindex [dict get $nodes $name] 1] {
      lassign $load type pin output
      set below ""
      if {$type eq $kind} {
        if {![dict exists $sink_arrival [get_full_name $pin]]} continue
        set latest [dict get $sink_arrival [get_full_name $pin]]
      } elseif {$type eq "node" && [dict exists $spans [get_full_name $output]]} {
        set latest [dict get $spans [get_full_name $output]]
        set below [get_full_name $output]
      } else {
        continue
      }
      if {$latest eq ""} continue
      lassign [pad_chain [expr {$target - $latest - $given}]] chain delay
      if {[llength $chain]} {
        lappend added {*}[pad_pin $pin $chain]
      }
      if {$below ne ""} {
        lappend pending [list $below [expr {$given + $delay}]]
      }
    }
  }
  return $added
}

# earliest and latest register below each driver pin
proc register_spans {nodes order} {
  set spans [dict create]
  foreach name [lreverse $order] {
    set low ""
    set high ""
    foreach load [lindex [dict get $nodes $name] 1] {
      lassign $load type pin output
      set values {}
      if {$type eq "register"} {
        set value [arrival $pin]
        if {$value ne ""} {
          set values [list $value $value]
        }
      } elseif {$type eq "node" && [dict exists $spans [get_full_name $output]]} {
        set values [dict get $spans [get_full_name $output]]
      }
      if {[llength $values]} {
        lassign $values l h
        set low [expr {$low eq "" ? $l : min($low, $l)}]
        set high [expr {$high eq "" ? $h : max($high, $h)}]
      }
    }
    if {$low ne ""} {
      dict set spans $name [list $low $high]
    }
  }
  return $spans
}

# the delay buffers to take out this round: for each chain, its lowest buffer
# whose registers all lie later than the goal by more than the buffer's delay
proc unpad_round {tree goal} {
  global edits
  lassign $tree root nodes order
  set spans [register_spans $nodes $order]
  set removed 0
  set pending [list [get_full_name $root]]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    foreach load [lindex [dict get $nodes $name] 1] {
      lassign $load type pin output
      if {$type ne "node" || ![dict exists $spans [get_full_name $output]]} continue
      set below [get_full_name $output]
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      lassign [dict get $spans $below] low high
      if {[string match delaybuf_* [$inst getName]] && $low > $goal + 0.1} {
        # this buffer and the next ones of its chain, a buffer for each 0.1 ns
        # that its registers lie beyond the goal
        set count [expr {int(($low - $goal) / 0.1)}]
        set chain [list $inst]
        set at $below
        while {[llength $chain] < $count} {
          set next [lindex [dict get $nodes $at] 1]
          if {[llength $next] != 1 || [lindex $next 0 0] ne "node"} break
          set next_inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $next 0 1]]]
          if {![string match delaybuf_* [$next_inst getName]]} break
          lappend chain $next_inst
          set at [get_full_name [lindex $next 0 2]]
        }
        foreach buffer $chain {
          # the buffer's loads move to its input net, and the buffer goes
          set input [[$buffer findITerm A] getNet]
          set output_net [[$buffer findITerm X] getNet]
          set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
          lappend edits [list clock_unbuffer [$buffer getName]]
          odb::dbInst_destroy $buffer
          foreach iterm $loads {
            $iterm connect $input
          }
          odb::dbNet_destroy $output_net
          incr removed
        }
        continue
      }
      lappend pending $below
    }
  }
  return $removed
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d, %.3f to %.3f ns, mean %.3f, spread %.3f" [llength $values] [lindex $values 0] [lindex $values end] $mean \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

set rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 3}]
timing
if {$step eq "registers"} {
  # leaf sizes
  set sizes [expr {[info exists ::env(LEAF_SIZES)] ? $::env(LEAF_SIZES) : {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
  set leaves {}
  foreach mux {u_core_clock_mux u_fab_clock_mux} {
    lassign [tree_nodes $mux] root nodes order
    dict for {name entry} $nodes {
      lassign $entry driver loads
      if {![llength $loads] || ![regexp {^sg13g2_buf_} [get_property [get_cells -of_objects $driver] ref_name]]} continue
      if {[llength [lsearch -all -exact -index 0 -not $loads register]] == 0} {
        lappend leaves $driver
      }
    }
  }
  foreach driver $leaves {
    replace_cell [get_cells -of_objects $driver] [lindex $sizes 0]
  }
  foreach size [lrange $sizes 1 end] {
    timing
    foreach driver $leaves {
      set cell [get_cells -of_objects $driver]
      if {[get_property $driver slew_max] > 0.15 && [lsearch $sizes [get_property $cell ref_name]] < [lsearch $sizes $size]} {
        replace_cell $cell $size
      }
    }
  }
  set count [dict create]
  foreach driver $leaves {
    set cell [get_cells -of_objects $driver]
    dict incr count [get_property $cell ref_name]
    lappend edits [list clock_resize [[sta::sta_to_db_inst $cell] getName] [get_property $cell ref_name]]
  }
  puts "clock_balance: [llength $leaves] leaf drivers, $count"
  # The tree builder's latency balance puts chains of sg13g2_buf_16 delay
  # buffers (delaybuf_*) ahead of the clock gates' and gaps' branches, timed
  # without the subtrees below the gates, so that those registers come out
  # late. Where every register below a delay buffer is later than the tree's
  # 80th percentile, the buffer comes out (its loads move to its input net),
  # a buffer for each 0.1 ns of the need, and again after timing.
  foreach mux {u_core_clock_mux u_fab_clock_mux} {
    for {set round 1} {$round <= 4} {incr round} {
      timing
      set tree [tree_nodes $mux]
      set values [lsort -real [register_arrivals [lindex $tree 1]]]
      set goal [lindex $values [expr {int(0.8 * ([llength $values] - 1))}]]
      set removed [unpad_round $tree $goal]
      puts [format "clock_balance: %s delay buffers, round %d: registers %s, %d taken out" $mux $round [spread $values] $removed]
      if {!$removed} break
    }
  }
  foreach mux {u_core_clock_mux u_fab_clock_mux} {
    # the target is the latest register before the first round: a round
    # never delays a subtree past it, so the rounds close in from below
    set target ""
    for {set round 1} {$round <= $rounds} {incr round} {
      timing
      set tree [tree_nodes $mux]
      set values [register_arrivals [lindex $tree 1]]
      if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$values]
      }
      puts [format "clock_balance: %s round %d, registers %s, target %.3f ns" $mux $round [spread $values] $target]
      set added [pad_round $tree register 0.0 $target]
      if {![llength $added]} break
      timing
      measure_pads $added
      puts "clock_balance: $mux round $round, [llength $added] cells, measured delays $pad_cells"
    }
    timing
    puts "clock_balance: $mux balanced, registers [spread [register_arrivals [lindex [tree_nodes $mux] 1]]]"
  }
} elseif {$step eq "srams"} {
  for {set round 1} {$round <= 3} {incr round} {
    timing
    set tree [tree_nodes u_core_clock_mux]
    set values [register_arrivals [lindex $tree 1]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    # an SRAM pin is due at the mean less the lead, so its arrival plus the
    # lead is brought to the mean
    set added [pad_round $tree sram $lead $mean]
    set leads {}
    foreach name [dict keys [lindex $tree 1]] {
      foreach load [lindex [dict get [lindex $tree 1] $name] 1] {
        if {[lindex $load 0] eq "sram"} {
          lappend leads [expr {$mean - [arrival [lindex $load 1]]}]
        }
      }
    }
    puts [format "clock_balance: SRAM leads before round %d: %.3f to %.3f ns" $round \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    if {![llength $added]} break
    timing
    measure_pads $added
    puts "clock_balance: SRAM round $round, [llength $added] cells, measured delays $pad_cells"
  }
} else {
  stop "unknown STEP $step"
}

if {[info exists ::env(WRITE_DB)]} {
  write_db $::env(WRITE_DB)
}
set file [open $::env(EDITS) w]
puts $file "# clock tree edits written by flow/clock_balance.tcl (STEP=$step) from [file tail $::env(ODB)]"
foreach edit $edits {
  puts $file $edit
}
close $file
puts "clock_balance: [llength $edits] edits, $pad_count delay cells"
puts "clock_balance: done"
