# usage, from the project's root:
#   ODB=4_cts.odb [SPEF=slow.spef | PARASITICS=placement|global_route] [MODE=func] [OUT=folder] \
#     openroad -exit -no_init -no_splash scripts/clock_arrivals.tcl
# A reading of the clock trees at the slow corner, derates off, as the
# clock-tree check times them: every register's clock arrival, by the clock
# gate above it (or none), by region of the die and by the stages of its path,
# and where the latest registers gain their delay, stage by stage (cell and
# wire). It judges nothing; the clock-tree check does. With OUT it writes
# registers.csv (one register a line) and stages.csv (one clock net load a
# line, with its driver's and its own arrival), from which
# scripts/clock_picture.tcl draws the tree.

proc stop {message} {
  puts "clock_arrivals: FAIL $message"
  exit 2
}

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no database: set ODB"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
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
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
  stop "$mode.sdc does not read: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "cannot read $::env(SPEF): $message"
  }
  set parasitics "[file tail $::env(SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set kind [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {$kind eq "global_route"} {
    # a global route of the tree stage's database with the flow's layers and
    # adjustments, the flow's per-corner wire parasitics at the slow corner
    # (capacitance 1.12 times the platform's, 20 ohm cuts), as the flow's
    # global-routing stage estimates
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $root/flow/fastroute.tcl
    foreach {layer resistance capacitance} {Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04 Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance 0.020
    }
    if {[catch {global_route -congestion_iterations 50 -allow_congestion} message]} {
      stop "global routing fails: $message"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set parasitics "estimated at $kind"
}
unset_timing_derate
puts "clock_arrivals: slow corner, $mode mode, parasitics $parasitics, derates off"
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_h [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

proc location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "no database instance for [get_full_name $pin]"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# walk a tree from its multiplexer; each load remembers its driver and gate
array set parent {}
array set gate_of {}
set stages {}
set registers {}
set srams {}
proc walk {tree root_pin} {
  global parent gate_of stages registers srams
  set pending [list [list $root_pin none]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry driver gate
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {$master eq "sg13g2_antennanp"} continue
      set pin [get_property $load lib_pin_name]
      set parent([get_full_name $load]) $driver
      set gate_of([get_full_name $load]) $gate
      lappend stages [list $tree $driver $load $master $gate]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend pending [list [get_pins -of_objects $cell -filter "direction == output"] $gate]
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
        lappend pending [list [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] [get_full_name $cell]]
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        lappend registers [list $tree $load $gate]
      } elseif {[string match RM_IHPSG13_* $master]} {
        lappend srams [list $tree $load $gate]
      }
    }
  }
}

foreach {tree mux} {core u_core_clock_mux fabric u_fab_clock_mux} {
  set cell [get_cells -quiet -hierarchical "${mux}*" -filter "ref_name =~ sg13g2_mux2*"]
  if {[llength $cell] != 1} {
    stop "no single clock multiplexer under $mux"
  }
  walk $tree [get_pins -of_objects $cell -filter "lib_pin_name == X"]
}

proc stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} {
    return "none"
  }
  set p95 [lindex $values [expr {int(0.95 * ($n - 1))}]]
  return [format "%5d  min %.3f  p5 %.3f  mean %.3f  p95 %.3f  max %.3f  spread %.3f" $n \
    [lindex $values 0] [lindex $values [expr {int(0.05 * ($n - 1))}]] \
    [expr {[tcl::mathop::+ {*}$values] / $n}] $p95 [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# the chain of pins from the multiplexer to a register's clock pin
proc chain {pin} {
  global parent
  set chain [list $pin]
  set name [get_full_name $pin]
  while {[info exists parent($name)]} {
    set driver $parent($name)
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input ""
    foreach candidate $input {
      if {[info exists parent([get_full_name $candidate])]} {
        set clock_input $candidate
      }
    }
    set chain [linsert $chain 0 $driver]
    if {$clock_input eq ""} break
    set chain [linsert $chain 0 $clock_input]
    set name [get_full_name $clock_input]
  }
  return $chain
}

set out ""
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
  file mkdir $out
  set csv [open $out/registers.csv w]
  puts $csv "tree,register,gate,x,y,arrival,depth,leaf_driver"
}

foreach tree {core fabric} {
  set all {}
  set gated {}
  set ungated {}
  array unset by_gate
  array unset by_region
  array unset by_depth
  set rows {}
  foreach entry $registers {
    lassign $entry t pin gate
    if {$t ne $tree} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    lappend all $value
    if {$gate eq "none"} {
      lappend ungated $value
    } else {
      lappend gated $value
      lappend by_gate($gate) $value
    }
    lassign [location $pin] x y
    set region [format "x%d y%d" [expr {int(4 * $x / $die_w)}] [expr {int(4 * $y / $die_h)}]]
    lappend by_region($region) $value
    set path [chain $pin]
    set depth [expr {([llength $path] - 1) / 2}]
    lappend by_depth($depth) $value
    set leaf [get_full_name [get_cells -of_objects $parent([get_full_name $pin])]]
    lappend rows [list $value $pin $gate $x $y $depth $leaf]
    if {$out ne ""} {
      puts $csv [format "%s,%s,%s,%.1f,%.1f,%.4f,%d,%s" $tree [get_full_name $pin] $gate $x $y $value $depth $leaf]
    }
  }
  puts "\n== $tree tree"
  puts "all registers      [stats $all]"
  puts "ungated            [stats $ungated]"
  puts "behind clock gates [stats $gated]"
  puts "by depth (buffers, gates and registers on the path):"
  foreach depth [lsort -integer [array names by_depth]] {
    puts [format "  depth %2d        %s" $depth [stats $by_depth($depth)]]
  }
  puts "by region (quarters of die width x, height y, from the south-west):"
  foreach region [lsort [array names by_region]] {
    puts [format "  %-16s %s" $region [stats $by_region($region)]]
  }
  if {[array size by_gate]} {
    puts "clock gates, latest ten by mean:"
    set gates {}
    foreach gate [array names by_gate] {
      set values $by_gate($gate)
      lappend gates [list $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $gates] 0 9] {
      lassign $entry gate average count low high
      puts [format "  %-60s %4d  mean %.3f  %.3f to %.3f" $gate $count $average $low $high]
    }
    puts "clock gates, earliest five by mean:"
    foreach entry [lrange [lsort -real -increasing -index 1 $gates] 0 4] {
      lassign $entry gate average count low high
      puts [format "  %-60s %4d  mean %.3f  %.3f to %.3f" $gate $count $average $low $high]
    }
  }
  # where the latest and earliest registers gain their delay
  # one register for each of the latest five and earliest two leaf drivers
  set rows [lsort -real -index 0 $rows]
  set latest {}
  set seen {}
  foreach row [lreverse $rows] {
    if {[lindex $row 6] in $seen} continue
    lappend seen [lindex $row 6]
    lappend latest $row
    if {[llength $latest] == 5} break
  }
  set earliest {}
  set seen {}
  foreach row $rows {
    if {[lindex $row 6] in $seen} continue
    lappend seen [lindex $row 6]
    lappend earliest $row
    if {[llength $earliest] == 2} break
  }
  foreach {label picks} [list latest $latest earliest $earliest] {
    foreach row $picks {
      lassign $row value pin gate x y depth leaf
      puts [format "%s: %s at %.3f ns (%.0f, %.0f um), gate %s" $label [get_full_name $pin] $value $x $y $gate]
      set previous 0.0
      set previous_xy ""
      foreach stage_pin [chain $pin] {
        set time [arrival $stage_pin]
        if {$time eq ""} continue
        lassign [location $stage_pin] sx sy
        set kind [expr {[get_property $stage_pin direction] eq "output" ? "cell" : "wire"}]
        set distance ""
        if {$previous_xy ne ""} {
          lassign $previous_xy px py
          set distance [format "%5.0f um" [expr {abs($sx - $px) + abs($sy - $py)}]]
        }
        puts [format "    %-4s +%.3f  %.3f  %-55s %-20s %s" $kind [expr {$time - $previous}] $time \
          [get_full_name $stage_pin] [get_property [get_cells -of_objects $stage_pin] ref_name] $distance]
        set previous $time
        set previous_xy [list $sx $sy]
      }
    }
  }
}

# SRAM clock pins over the core registers' mean
foreach entry $srams {
  lassign $entry tree pin gate
  puts [format "sram %-28s %s %.3f ns" [get_full_name $pin] $tree [arrival $pin]]
}

if {$out ne ""} {
  close $csv
  set file [open $out/stages.csv w]
  puts $file "tree,driver,load,master,driver_x,driver_y,load_x,load_y,driver_arrival,load_arrival,gate"
  foreach entry $stages {
    lassign $entry tree driver load master gate
    lassign [location $driver] dx dy
    lassign [location $load] lx ly
    set da [arrival $driver]
    set la [arrival $load]
    puts $file [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%s,%s,%s" $tree [get_full_name $driver] [get_full_name $load] \
      $master $dx $dy $lx $ly $da $la $gate]
  }
  close $file
  set file [open $out/macros.csv w]
  puts $file [format "die,%.1f,%.1f" $die_w $die_h]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "%s,%.1f,%.1f,%.1f,%.1f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $file
  puts "clock_arrivals: wrote $out/registers.csv, $out/stages.csv and $out/macros.csv"
}
# power by group at the slow corner, with the clocks' own toggling and the
# tool's default activity elsewhere: a comparison of trees, not the
# workload's figure, which sign-off gives
report_power
puts "clock_arrivals: done"
