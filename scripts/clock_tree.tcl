# usage, from the project's root: ODB=4_cts.odb [SPEF=slow.spef] openroad -exit -no_init -no_splash scripts/clock_tree.tcl
# MODE=shift times both trees from test_clk and gives the gap between their means; SRAM
# leads are judged in func mode only.
# CORNER=slow or fast times one corner only. Without it the slow corner is checked here and
# the fast corner's figures come from a second session, because clock latencies mix when
# both corners share one. SPEF_FAST gives the fast corner its own parasitics.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "clock_tree: FAIL [lindex $::failures 0][expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]"
    exit 1
  }
  puts "clock_tree: PASS"
  exit 0
}

proc stop {message} {
  puts "clock_tree: FAIL $message"
  exit 2
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no database: set ODB to an .odb file after the clock tree"
}
set corner slow
set second_session 0
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set second_session 1
}
set spef ""
if {$corner eq "slow" && [info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {$corner eq "fast"} {
  foreach name {SPEF_FAST SPEF} {
    if {$spef eq "" && [info exists ::env($name)]} {
      set spef $::env($name)
    }
  }
}
if {$spef ne "" && ![file exists $spef]} {
  stop "no parasitics file $spef"
}

# one corner's views
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
set views [list $library/sg13g2_stdcell/lib/$cell_view.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend views $library/sg13g2_sram/lib/${sram}_$sram_view.lib
}

set_thread_count 4
foreach view $views {
  if {![file exists $view] || [catch {read_liberty $view} message]} {
    stop "cannot read $view"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
  stop "$mode.sdc does not read: $message"
}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }
  set parasitics [file tail $spef]
} else {
  # the estimate covers clock nets only where the clock is already propagated:
  # estimated before it, pass-13's tree read 1.696 ns of mean insertion in
  # place of 2.745, every SRAM alike, since no clock wire had any load
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# the mode's 5% OCV derates come off, so that latencies are nominal
unset_timing_derate
set_propagated_clock [all_clocks]
puts "corner $corner, $mode mode, parasitics $parasitics"

# read_spef leaves the timing graph unbuilt, and a pin property queried
# before any timing report then crashes OpenSTA
report_worst_slack -max

# walk a tree from its multiplexer through buffers, inverters and clock gates
proc walk_tree {tree root_pin} {
  upvar #0 tree_$tree info
  array set info {drivers 0 diodes 0 buffers 0 gates 0 registers {} srams {} latches 0 other 0 widest 0 widest_driver "" over 0}
  set pending [list $root_pin]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    # antenna diodes load the net but are no clock sinks
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} {
        incr info(diodes)
      } else {
        lappend loads $load
      }
    }
    incr info(drivers)
    if {[llength $loads] > $info(widest)} {
      set info(widest) [llength $loads]
      set info(widest_driver) [get_full_name $driver]
    }
    if {[llength $loads] > 8} {
      incr info(over)
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set pin [get_property $load lib_pin_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr info(buffers)
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
        incr info(gates)
        lappend pending [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        lappend info(registers) $load
      } elseif {[string match RM_IHPSG13_* $master] && $pin in {A_CLK A_BIST_CLK}} {
        lappend info(srams) $load
      } elseif {[string match sg13g2_dll* $master]} {
        incr info(latches)
      } else {
        incr info(other)
      }
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers, both trees
set register_mean [dict create]
foreach {tree mux} {core u_core_clock_mux fabric u_fab_clock_mux} {
  set cell [get_cells -quiet -hierarchical "${mux}*" -filter "ref_name =~ sg13g2_mux2*"]
  if {[llength $cell] != 1} {
    fail "no single clock multiplexer under $mux"
    continue
  }
  walk_tree $tree [get_pins -of_objects $cell -filter "lib_pin_name == X"]
  upvar #0 tree_$tree info
  set count [llength $info(registers)]
  puts [format "%s tree: %d registers, %d SRAM clock pins, %d lockup latches, %d other sinks, %d antenna diodes" \
    $tree $count [llength $info(srams)] $info(latches) $info(other) $info(diodes)]
  puts [format "  %d buffers and inverters, %d clock gates, at most %d sinks a driver (%s)" \
    $info(buffers) $info(gates) $info(widest) $info(widest_driver)]
  if {$count == 0} {
    fail "$tree tree reaches no register"
    continue
  }
  if {$info(buffers) == 0} {
    fail "no clock tree below $mux: it drives $info(widest) sinks with no buffer"
    continue
  }
  if {$info(over)} {
    fail "$tree tree: $info(over) drivers over 8 sinks, widest $info(widest) at $info(widest_driver)"
  }

  set arrivals {}
  foreach pin $info(registers) {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set lowest [tcl::mathfunc::min {*}$arrivals]
  set highest [tcl::mathfunc::max {*}$arrivals]
  dict set register_mean $tree [mean $arrivals]
  puts [format "  insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $lowest [dict get $register_mean $tree] $highest [expr {$highest - $lowest}]]
  # the specification's limits (clock trees), at the slow corner: every
  # register within 5% of its clock's period of every other, gated or not,
  # and the core tree no later than release 1.0's latest register
  if {$mode eq "func" && $corner eq "slow"} {
    set limit [dict get {core 0.365 fabric 0.500} $tree]
    if {$highest - $lowest > $limit} {
      fail [format "%s tree skew %.3f ns, over %.3f ns" $tree [expr {$highest - $lowest}] $limit]
    }
    if {$tree eq "core" && $highest > 3.407} {
      fail [format "core tree latest register %.3f ns, after 3.407 ns" $highest]
    }
  }
}

# SRAM clock leads over the mean register arrival of their own tree
set sram_pins 0
set leads {}
foreach tree {core fabric} {
  if {![dict exists $register_mean $tree]} continue
  upvar #0 tree_$tree info
  set named {}
  foreach pin $info(srams) {
    lappend named [list [get_full_name $pin] $pin]
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    lassign $entry name pin
    incr sram_pins
    set lead [expr {[dict get $register_mean $tree] - [get_property $pin arrival_max_rise]}]
    lappend leads $lead
    set macro [lindex [split $name ./] 0]
    set port [get_property $pin lib_pin_name]
    if {$mode eq "func" && $corner eq "slow" && ($lead < 0.45 || $lead > 0.6)} {
      fail [format "%s %s lead %.3f ns, outside 0.45 to 0.6 ns" $macro $port $lead]
    } else {
      puts [format "  lead %-10s %-11s %6.3f ns (%s tree)" $macro $port $lead $tree]
    }
  }
}
if {[dict size $register_mean] == 2 && $sram_pins != 26} {
  fail "$sram_pins SRAM clock pins on the trees, not 26"
}
if {[llength $leads]} {
  puts [format "SRAM clock lead at %s: min %.3f max %.3f ns" $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

if {$mode eq "shift" && [dict size $register_mean] == 2} {
  puts [format "test clock: core tree mean %.3f ns, fabric tree mean %.3f ns, gap %.3f ns" \
    [dict get $register_mean core] [dict get $register_mean fabric] \
    [expr {[dict get $register_mean core] - [dict get $register_mean fabric]}]]
}

# the fast corner in a session of its own, for its figures
if {$second_session && [dict size $register_mean] < 2} {
  puts "fast corner skipped"
} elseif {$second_session} {
  # its own failures repeat the slow corner's, since the tree is the same
  set status [catch {exec env CORNER=fast MODE=$mode openroad -exit -no_init -no_splash [info script] 2>@1} output]
  set verdict ""
  foreach line [split $output \n] {
    if {[regexp {^clock_tree: (.*)$} $line -> verdict]} continue
    if {[regexp {^(corner|core|fabric|  |SRAM|test clock)} $line]} {
      puts $line
    }
  }
  if {$verdict eq "" || ($status && [lindex $::errorCode 2] != 1)} {
    fail "the fast corner does not run: [lindex [split [string trim $output] \n] end]"
  }
}
finish
