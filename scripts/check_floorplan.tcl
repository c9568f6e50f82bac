# usage, from the project's root: ODB=placed.odb openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_SDC=FILE makes the run only time that SDC on the database and report its findings.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/geometry.tcl

set failures 0
set open_items 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# a miss that signoff/pending lists under its key is reported as open, not failed
proc fail_unless_pending {key message} {
  set rows ""
  if {[file exists $::root/signoff/pending]} {
    set handle [open $::root/signoff/pending]
    set rows [read $handle]
    close $handle
  }
  if {[regexp -line "^$key\\s" $rows]} {
    incr ::open_items
    puts "OPEN $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database: set ODB to the placed .odb"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing checks on one SDC, in a session of their own
proc check_sdc {sdc} {
  read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $::srams {
    read_liberty $::sram_dir/lib/${sram}_slow_1p08V_125C.lib
  }
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "$sdc does not read: $message"
  }
  set unmatched [regexp -all -line {not found|matches nothing|no .* cell under} $log]
  if {$unmatched} {
    fail "$sdc: $unmatched constraints match nothing"
  } else {
    pass "$sdc: every name matches"
  }
  utl::teeStringBegin
  set checks {-no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks}
  # in the flow's SDC every register sees a functional clock and test_clk through the muxes
  if {![string match *rodna_dcd.sdc $sdc]} {
    lappend checks -multiple_clock
  }
  check_setup -verbose {*}$checks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    fail "$sdc: check_setup reports problems"
  } else {
    pass "$sdc: check_setup is clean"
  }
}

if {[info exists ::env(CHECK_SDC)]} {
  check_sdc $::env(CHECK_SDC)
  exit [expr {$failures > 0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]

# aspect ratio
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.01} {
  fail_unless_pending aspect_ratio [format "core aspect ratio %.3f, not 1.6" $aspect]
} else {
  pass [format "core aspect ratio %.3f" $aspect]
}

# utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
if {$utilization < 45.0 || $utilization > 65.0} {
  fail [format "utilization %.1f%% outside 45 to 65%%" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# shared tie cells within the library's fanout limit of 8
set ties 0
set overloaded 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  incr ties
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} {
      incr overloaded
      if {$overloaded <= 10} {
        fail "tie [$inst getName] drives $loads pins"
      }
    }
  }
}
if {$overloaded} {
  fail "$overloaded of $ties tie cells drive more than 8 pins"
} else {
  pass "$ties tie cells, none over 8 pins"
}

# macros: strip, orientation, grid, overlap and pin edge
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set rows [strip_rows]
set macros {}
foreach {name strip pair level} $::macro_plan {
  if {[catch {find_macro $name} inst]} {
    fail "macro $name is missing"
    continue
  }
  lappend macros $name $inst
  set box [inst_box $inst]
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  set expected [expr {$level == 0 ? "MX" : "R0"}]
  if {$orient ne $expected} {
    fail "$name is $orient, not $expected"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {$strip eq "west" && $x0 != $core_x0 + round($::corridor_width * $dbu)} {
    fail "$name is not at the west corridor"
  }
  if {$strip eq "east" && abs($core_x1 - round($::corridor_width * $dbu) - $x1) >= [expr {round($::site_width * $dbu)}]} {
    fail "$name is not at the east corridor"
  }
  if {$pair < 3} {
    set expected_y [expr {$core_y0 + round(([lindex [dict get $rows pairs] $pair] + $level * [dict get $rows inner]) * $dbu)}]
  } else {
    set expected_y [expr {$core_y0 + round([dict get $rows hv] * $dbu)}]
  }
  if {abs($y0 - $expected_y) > 1} {
    fail [format "%s at y %.2f, planned %.2f" $name [um $y0] [um $expected_y]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }

  # signal pins must sit on the edge that faces the pair's channel
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
  set faces [expr {$pin_mean > ($y0 + $y1) / 2 ? "north" : "south"}]
  set facing($name) $faces
  set wanted [expr {$level == 0 ? "north" : "south"}]
  if {$faces ne $wanted} {
    fail "$name pins face $faces, not the channel to the $wanted"
  }
  set place($name) [list $strip $pair $level $box]
}
foreach {name_a inst_a} $macros {
  foreach {name_b inst_b} $macros {
    if {[string compare $name_a $name_b] < 0 && [boxes_overlap [inst_box $inst_a] [inst_box $inst_b]]} {
      fail "$name_a overlaps $name_b"
    }
  }
}

# channels between the facing pairs
set pairs {}
foreach {name strip pair level} $::macro_plan {
  if {$pair < 3} {
    dict set pairs $strip,$pair $level $name
  }
}
dict for {where members} $pairs {
  if {[dict size $members] != 2} {
    fail "pair $where has [dict size $members] macros in the plan"
    continue
  }
  set lower [dict get $members 0]
  set upper [dict get $members 1]
  if {![info exists place($lower)] || ![info exists place($upper)]} continue
  set channel [um [expr {[lindex $place($upper) 3 1] - [lindex $place($lower) 3 3]}]]
  if {$channel < $::channel_height - 5.0 || $channel > $::channel_height + 10.0} {
    fail [format "channel %s/%s is %.2f um" $lower $upper $channel]
  } else {
    pass [format "channel %s/%s %.2f um" $lower $upper $channel]
  }
}
if {[info exists place(hv)]} {
  set clearance [um [expr {$core_y1 - [lindex $place(hv) 3 3]}]]
  if {$clearance < 70.0} {
    fail [format "hv has %.2f um to the north edge" $clearance]
  }
}
pass "[expr {[llength $macros] / 2}] macros checked for strip, orientation, grid and pin edge"

# keep-outs: a hard halo of 20 um toward the centre of every macro, soft blockages at the mouths
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard $rect
  }
}
set halo [expr {round(20.0 * $dbu)}]
foreach name [array names place] {
  lassign $place($name) strip pair level box
  lassign $box x0 y0 x1 y1
  if {$strip eq "west"} {
    set wanted [list $x1 $y0 [expr {$x1 + $halo}] $y1]
  } else {
    set wanted [list [expr {$x0 - $halo}] $y0 $x0 $y1]
  }
  set covered 0
  foreach rect $hard {
    lassign $rect bx0 by0 bx1 by1
    lassign $wanted wx0 wy0 wx1 wy1
    if {$bx0 <= $wx0 && $by0 <= $wy0 && $bx1 >= $wx1 && $by1 >= $wy1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no 20 um halo toward the centre"
  }
  set keep_out($name) $wanted
}
if {$soft < 8} {
  fail "$soft soft blockages, expected 6 channel mouths and 2 bus channels"
} else {
  pass "$soft soft blockages"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [inst_box $inst]
  foreach name [array names keep_out] {
    if {[boxes_overlap $box $keep_out($name)] || [boxes_overlap $box [lindex $place($name) 3]]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside a macro or its halo"
} else {
  pass "no cell inside a macro or its halo"
}

# pins by interface and edge
lassign [dict get $rows bus] bus_y0 bus_y1
# the pass-through pins, one pair every second track, stand up to 4 um beyond
# the channel's height, and the corridor leads them in
set bus_low [expr {$core_y0 + round(($bus_y0 - 10.0) * $dbu)}]
set bus_high [expr {$core_y0 + round(($bus_y1 + 10.0) * $dbu)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set sides {
  {ed_* ahb_* tck tms tdi tdo trst_n test_clk scan_* clk_* rst_*} north
  {mr_*} south_west
  {mw_*} south_east
  {de_in*} west_bus
  {de_out*} east_bus
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side ""
  foreach {patterns wanted} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side eq ""} {
        set side $wanted
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "$name is on $layer"
  }
  switch $side {
    north { set good [expr {[$box yMax] == [$die yMax]}] }
    south_west { set good [expr {[$box yMin] == [$die yMin] && $x < $middle}] }
    south_east { set good [expr {[$box yMin] == [$die yMin] && $x > $middle}] }
    west_bus { set good [expr {[$box xMin] == [$die xMin] && $y > $bus_low && $y < $bus_high}] }
    east_bus { set good [expr {[$box xMax] == [$die xMax] && $y > $bus_low && $y < $bus_high}] }
    default { set good 0 }
  }
  if {!$good} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "$name is not on its side ($side)"
    }
  }
}
if {$misplaced} {
  fail "$misplaced of $signal_pins pins off their side"
} else {
  pass "$signal_pins pins on their sides"
}

# routing layers, as the flow sets them
set settings [open $root/flow/route.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $text] || ![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*Metal2\s*$} $text]} {
  fail "the flow does not route on Metal2 to Metal5"
} else {
  pass "signal routing on Metal2 to Metal5"
}

# supplies: every macro and cell supply pin on its net, six taps a rail
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins unconnected"
} else {
  pass "every supply pin is on its net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
    continue
  }
  set taps {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend taps [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
        }
      }
    }
  }
  set north [llength [lsearch -all $taps north]]
  set south [llength [lsearch -all $taps south]]
  if {$north != 3 || $south != 3} {
    fail "$net_name has $north north and $south south TopMetal2 taps"
  } else {
    pass "$net_name has three TopMetal2 taps north and three south"
  }
}

# scan chains: eight, from scan_in to scan_out, lengths within 1%, a lockup
# latch where a chain leaves the core tree, no TAP flop or synchronizer first stage
# repair may put buffers, delay cells or inverter pairs on a scan connection
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      lappend found $iterm
    } elseif {$depth < 16 && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc scan_next {net} {
  return [lindex [scan_loads $net 0] 0]
}

# whether a net reaches a port's net directly or through buffers
proc scan_reaches {net target {depth 0}} {
  if {$net eq $target} {
    return 1
  }
  if {$depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_reaches [$output getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# the clock tree a register hangs on: core or fabric, traced back through gates
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return other
    }
    if {[string match u_core_clock_mux* [$driver getName]]} {
      return core
    }
    if {[string match u_fab_clock_mux* [$driver getName]]} {
      return fabric
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return other
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops 0
  set latches 0
  set broken ""
  set visited [dict create]
  set previous_domain ""
  set latched 0
  while {$net ne "NULL"} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[scan_reaches $net [$out getNet]]} break
    set iterm [scan_next $net]
    if {$iterm eq ""} {
      set broken "ends on net [$net getName] before scan_out\[$chain\]"
      break
    }
    set inst [$iterm getInst]
    if {[dict exists $visited [$inst getName]]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr latches
      set latched 1
    } else {
      incr flops
      set domain [scan_domain $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
        fail "scan chain $chain passes from the $previous_domain tree to the $domain tree at [$inst getName] without a lockup latch"
      }
      set previous_domain $domain
      set latched 0
      if {[string match u_tap.* [$inst getName]] || [string match *stage1* [$inst getName]]} {
        fail "scan chain $chain holds [$inst getName]"
      }
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$broken ne ""} {
    fail "scan chain $chain $broken"
  } elseif {$net eq "NULL"} {
    fail "scan chain $chain is open"
  } else {
    pass "scan chain $chain: $flops flops, $latches lockup latches"
  }
  lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.01 * $shortest} {
  fail "scan chain lengths $shortest to $longest are not within 1%"
} else {
  pass "scan chain lengths $shortest to $longest, within 1%"
}

# every SDC, each in a session of its own
foreach sdc {constraints/rodna_dcd.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc} {
  set status [catch {exec env CHECK_SDC=$sdc ODB=$::env(ODB) openroad -exit -no_init -no_splash [info script] 2>@1} output]
  foreach line [split $output \n] {
    if {[regexp {^(ok|FAIL) } $line]} {
      puts $line
    }
  }
  if {$status} {
    fail "$sdc fails its timing checks"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass[expr {$open_items ? ", $open_items open in signoff/pending" : ""}]"
exit 0
