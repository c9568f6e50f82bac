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

# ---------------------------------------------------------------------------
# Long clock wires. The tree builder joins some leaf buffers and clock gates to
# an H-tree tip up to 870 um away (pass-17's database at the tree stage:
# clkbuf_leaf_134_core_clk_regs, 630 um from clkbuf_7_15__f_core_clk_regs, and
# the fabric tree's leaves in the bus channels). Such a wire's delay grows
# with the square of its length, and routing lengthens it round the macros, so
# its registers came out up to 0.6 ns late after routing where the tree stage
# had them within 0.12 ns. Every clock load more than 250 um from its driver
# is reached through repeaters at most 200 um apart, placed along the path
# from the driver to the load's group.
# The nets are every clock net, or those given. With avoid_macros set, the
# path takes the other corner where the longer-side-first one crosses a
# macro and the other does not: the SRAM branch's run down the east stack's
# inner edge to the gap between os_0 and os_1 crossed os_1, which reaches
# 188 um further in than the stack above it, and routing took it round that
# macro (pass-21: 650 um of wire where the tree stage counted 180, and the
# os leads 0.11 to 0.19 ns lower than the tree stage set them).
proc crosses_macro {x0 y0 x1 y1 boxes} {
  set xa [expr {min($x0, $x1)}]
  set xb [expr {max($x0, $x1)}]
  set ya [expr {min($y0, $y1)}]
  set yb [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$xb > $bx0 && $xa < $bx1 && $yb > $by0 && $ya < $by1} {
      return 1
    }
  }
  return 0
}
proc l_path_crosses {x0 y0 cx cy x1 y1 boxes} {
  expr {[crosses_macro $x0 $y0 $cx $cy $boxes] || [crosses_macro $cx $cy $x1 $y1 $boxes]}
}
proc repeat_long_wires {{only {}} {avoid_macros 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  if {$avoid_macros} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set turned 0
  set repeater_limit [expr {250 * $dbu}]
  set repeater_spacing [expr {200 * $dbu}]
  set long_nets {}
  foreach net [expr {[llength $only] ? $only : [$block getNets]}] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [pin_location $driver] driver_x driver_y
    set far_loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $repeater_limit} {
        lappend far_loads [list $iterm $x $y]
      }
    }
    if {[llength $far_loads]} {
      lappend long_nets [list $net $driver_x $driver_y $far_loads]
    }
  }
  set repeaters 0
  foreach entry $long_nets {
    lassign $entry net driver_x driver_y far_loads
    foreach group [clusters $far_loads [expr {100 * $dbu}]] {
      set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
      set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set count [expr {int(ceil(double($length) / $repeater_spacing)) - 1}]
      if {$count < 1} continue
      # along the longer side first, then the shorter
      set corner [expr {abs($x - $driver_x) >= abs($y - $driver_y) ? [list $x $driver_y] : [list $driver_x $y]}]
      if {[llength $boxes]} {
        set other [expr {[lindex $corner 0] == $x && [lindex $corner 1] == $driver_y ? [list $driver_x $y] : [list $x $driver_y]}]
        if {[l_path_crosses $driver_x $driver_y {*}$corner $x $y $boxes] &&
            ![l_path_crosses $driver_x $driver_y {*}$other $x $y $boxes]} {
          puts "clock tree: [$net getName] turns at [expr {[lindex $other 0] / double($dbu)}] [expr {[lindex $other 1] / double($dbu)}], clear of the macros"
          set corner $other
          incr turned
        }
      }
      set input $net
      for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * double($i) / ($count + 1)}]
        lassign $corner cx cy
        set first [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
        if {$along <= $first} {
          set share [expr {$first > 0 ? $along / $first : 0}]
          set location [list [expr {$driver_x + $share * ($cx - $driver_x)}] [expr {$driver_y + $share * ($cy - $driver_y)}]]
        } else {
          set rest [expr {$length - $first}]
          set share [expr {$rest > 0 ? ($along - $first) / $rest : 0}]
          set location [list [expr {$cx + $share * ($x - $cx)}] [expr {$cy + $share * ($y - $cy)}]]
        }
        set name [clock_name repeater]
        set output [clock_net clknet_$name]
        add_buffer sg13g2_buf_8 clkbuf_$name $location $input $output
        set input $output
        incr repeaters
      }
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $input
      }
    }
  }
  puts "clock tree: [llength $long_nets] clock nets with loads over 250 um from their driver, $repeaters repeaters, $turned paths turned clear of the macros"
}
# a new name for each cell that the edits add
proc clock_name {kind} {
  global clock_names
  if {![info exists clock_names($kind)]} {
    set clock_names($kind) 0
  }
  set number $clock_names($kind)
  incr clock_names($kind)
  return ${kind}_$number
}
detailed_placement

# ---------------------------------------------------------------------------
# Leaf sizes and balance, decided by flow/clock_balance.tcl in a session of its
# own that times the trees as the project's clock-tree check does, and replayed
# here.
proc clock_resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock edits: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
proc clock_unbuffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock edits: no instance $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
proc clock_pad {name pin chain} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock edits: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set location [pin_location $iterm]
  foreach cell $chain {
    lassign $cell master stem
    set input [$iterm getNet]
    set delayed [clock_net clknet_[string range $stem 7 end]]
    $iterm disconnect
    $iterm connect $delayed
    add_buffer $master $stem $location $input $delayed
  }
}
# The lead that the tree stage aims an SRAM clock pin at (kind clock: A_CLK;
# gate: A_BIST_CLK): the specification's aim, which the ECO measures on the
# routed database, plus what routing takes off that kind of pin
# (flow/cts.mk)
proc sram_tree_aim {kind} {
  set loss [expr {$kind eq "clock" ? $::env(SRAM_CLOCK_ROUTE_LOSS) : $::env(SRAM_GATE_ROUTE_LOSS)}]
  return [format %.3f [expr {$::env(SRAM_CLOCK_LEAD) + $loss}]]
}
proc clock_balance {step} {
  set snapshot $::env(RESULTS_DIR)/4_1_clock_balance.odb
  set edits $::env(RESULTS_DIR)/4_1_clock_balance_$step.tcl
  write_db $snapshot
  set status [catch {exec env ODB=$snapshot {*}[lmap name {LEAF_SIZES BALANCE_ROUNDS} {
      expr {[info exists ::env($name)] ? "$name=$::env($name)" : [continue]}}] EDITS=$edits STEP=$step LEAD=[sram_tree_aim clock] LEAD_GATE=[sram_tree_aim gate] \
    openroad -exit -no_init -no_splash $::env(RODNA_ROOT)/flow/clock_balance.tcl 2>@1} output]
  file delete $snapshot
  foreach line [split $output \n] {
    if {[string match clock_balance:* $line]} {
      puts $line
    }
  }
  if {$status || ![string match "*clock_balance: done*" $output]} {
    error "clock balance ($step) did not finish\n$output"
  }
  uplevel #0 [list source $edits]
}
clock_balance registers
detailed_placement
