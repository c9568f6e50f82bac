# Timing ECO on the routed database, with extracted parasitics in place of
# the estimates that the earlier repairs saw. Only new, resized and moved
# cells are placed again, and only their nets are routed again. It runs
# ahead of the fill cells, in a session of its own: run after detailed
# routing in the router's session, the second detailed_route crashed in pin
# access (signal 11 in FlexGCWorker::initDesign).
#
# The session is loaded with an empty SDC (eco_round.tcl), and the project's
# constraints are read once the extraction is in: each port's budget refers
# to the register nearest the clock's mean arrival (at_mean_arrival), which
# must be chosen on the routed tree, as sign-off chooses it. The stage SDC
# that the flow carries from the tree stage names the register chosen there:
# on pass-20, scan_in[5] referred to one 36 ps later at the fast corner than
# sign-off's, so that the ECO read that input's hold at +0.072 ns where
# sign-off read +0.036 ns. Reading the constraints again over a loaded SDC
# crashed OpenSTA (ORD-2018 in enqueueRefPinInputDelays).
if {[llength [all_clocks]]} {
  error "eco: the session has constraints already; load it with an empty SDC (eco_round.tcl)"
}
set block [ord::get_db_block]

# Extraction runs in a session of its own, since the detailed router stopped
# on non-orthogonal wires (DRT-1010) after OpenRCX had read them in its session.
set ::spef $::env(RESULTS_DIR)/5_2_route_eco.spef
proc extract {} {
  set snapshot $::env(RESULTS_DIR)/5_2_route_extract.odb
  set script $::env(RESULTS_DIR)/5_2_route_extract.tcl
  write_db $snapshot
  set file [open $script w]
  puts $file [list read_db $snapshot]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $::spef]
  close $file
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  file delete $snapshot $script

  # sign-off's corner scaling of capacitance (rc.tcl)
  set file [open $::spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit in $::spef"
    }
    set file [open [file rootname $::spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner [file rootname $::spef]_$corner.spef
  }
}

# the cell that drives an instance pin's net, or ""
proc clock_driver {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The SRAM clock pins below a cell of the SRAM branch, as {macro clock} (an
# A_CLK pin) and {macro gate} (a collar's macro clock gate, whose output
# drives A_BIST_CLK), through buffers and delay cells; empty where anything
# else (a register, another gate) hangs below it.
proc sram_pins_below {inst} {
  set pins {}
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    return {}
  }
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    set load_inst [$load getInst]
    set name [$load_inst getName]
    set master [[$load_inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {[regexp {^(.*)\.u_macro$} $name -> macro] && [[$load getMTerm] getName] eq "A_CLK"} {
      lappend pins [list $macro clock]
    } elseif {[regexp {^(.*)_collar\.u_macro_clock_gate\.u_cell$} $name -> macro] && [[$load getMTerm] getName] eq "CLK"} {
      lappend pins [list $macro gate]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set below [sram_pins_below $load_inst]
      if {![llength $below]} {
        return {}
      }
      lappend pins {*}$below
    } else {
      return {}
    }
  }
  return $pins
}

# One step on a shared cell for each pin in unstepped ({macro pin lead
# iterm}) that has none of its own (below); returns the number of cells
# stepped.
proc shared_steps {unstepped stepped_pins leads aim ladder} {
  set count 0
  set shared_cells {}
  foreach entry $unstepped {
    lassign $entry macro pin lead iterm
    if {"$macro $pin" in $stepped_pins} continue
    set raise [expr {$lead < $aim}]
    set inst [clock_driver $iterm]
    while {$inst ne ""} {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
      set place [lsearch $ladder $master]
      set next [expr {$raise ? $place + 1 : $place - 1}]
      if {$place >= 0 && $next >= 0 && $next < [llength $ladder] && [$inst getName] ni $shared_cells} {
        set below [sram_pins_below $inst]
        set fits [expr {[llength $below] > 0}]
        foreach item $below {
          lassign $item other other_pin
          set other_lead [dict get $leads $other $other_pin]
          if {"$other $other_pin" in $stepped_pins ||
              ($raise && $other_lead > 0.54) || (!$raise && $other_lead < 0.51)} {
            set fits 0
          }
        }
        if {$fits} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
          puts [format "eco: %s %s lead %.3f ns, %s (above %d pins) from %s to %s" $macro $pin $lead \
            [$inst getName] [llength $below] $master [lindex $ladder $next]]
          lappend shared_cells [$inst getName]
          foreach item $below {
            lappend stepped_pins [join $item]
          }
          incr count
          break
        }
      }
      set inst [clock_driver [$inst findITerm A]]
    }
  }
  return $count
}

proc measure_leads {} {
  set snapshot $::env(RESULTS_DIR)/5_2_route_leads.odb
  write_db $snapshot
  catch {exec env ODB=$snapshot SPEF=[file rootname $::spef]_slow.spef CORNER=slow openroad -exit -no_init -no_splash \
    $::env(RODNA_ROOT)/scripts/clock_tree.tcl 2>@1} output
  file delete $snapshot
  set leads [dict create]
  foreach line [split $output \n] {
    if {[regexp {lead\s+(\S+)\s+(A_CLK|A_BIST_CLK)\s+(-?[0-9.]+) ns} $line -> macro pin lead] ||
        [regexp {^FAIL (\S+) (A_CLK|A_BIST_CLK) lead (-?[0-9.]+) ns} $line -> macro pin lead]} {
      dict set leads $macro [expr {$pin eq "A_CLK" ? "clock" : "gate"}] $lead
    }
  }
  if {[dict size $leads] != 13} {
    error "eco: the clock-tree check gave leads of [dict size $leads] SRAMs\n$output"
  }
  return $leads
}

# The core tree's registers read on the routed database, as the clock-tree
# check times them (scripts/clock_arrivals.tcl: slow corner, functional mode,
# this extraction, derates off). Returns a dict: registers (instance ->
# arrival), parent (instance -> driving instance), input and output
# (instance -> arrival at its clock input and at its output), loads
# (instance -> loads of its output net, antenna diodes left out).
proc measure_tree {} {
  set dir $::env(RESULTS_DIR)/5_2_route_tree
  file delete -force $dir
  file mkdir $dir
  set snapshot $dir/snapshot.odb
  write_db $snapshot
  set status [catch {exec env ODB=$snapshot SPEF=[file rootname $::spef]_slow.spef OUT=$dir \
    openroad -exit -no_init -no_splash $::env(RODNA_ROOT)/scripts/clock_arrivals.tcl 2>@1} output]
  file delete $snapshot
  if {$status || ![string match "*clock_arrivals: done*" $output] ||
      ![file exists $dir/registers.csv] || ![file exists $dir/stages.csv]} {
    error "eco: the tree's reading did not finish\n[string range $output end-3000 end]"
  }
  set tree [dict create registers {} parent {} input {} output {} loads {}]
  set loads [dict create]
  set file [open $dir/stages.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] kind driver load master dx dy lx ly driver_arrival load_arrival
    if {$kind ne "core"} continue
    set from [string range $driver 0 [expr {[string last / $driver] - 1}]]
    set to [string range $load 0 [expr {[string last / $load] - 1}]]
    if {![string is double -strict $driver_arrival] || ![string is double -strict $load_arrival]} {
      error "eco: unparsed line in $dir/stages.csv: $line"
    }
    dict set tree parent $to $from
    dict set tree input $to $load_arrival
    dict set tree output $from $driver_arrival
    dict lappend loads $from $to
  }
  close $file
  dict set tree loads $loads
  set file [open $dir/registers.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] kind register gate x y arrival
    if {$kind ne "core"} continue
    if {![string is double -strict $arrival]} {
      error "eco: unparsed line in $dir/registers.csv: $line"
    }
    dict set tree registers [string range $register 0 [expr {[string last / $register] - 1}]] $arrival
  }
  close $file
  if {[dict size [dict get $tree registers]] < 1000} {
    error "eco: the tree's reading gave [dict size [dict get $tree registers]] core registers"
  }
  return $tree
}

# The registers below an instance of the tree, and the count of its other
# sinks (SRAM clock pins)
proc tree_registers {tree inst} {
  set found {}
  set others 0
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending node]
    if {[dict exists $tree registers $node]} {
      lappend found $node
    } elseif {[dict exists $tree loads $node]} {
      lappend pending {*}[dict get $tree loads $node]
    } else {
      incr others
    }
  }
  return [list $found $others]
}

# Routed trims of the core tree. The tree stage balances its subtrees by
# placement parasitics, which read the long nets of the gated subtrees that
# cross the east stack short: on pass-20, u_residual_gate's nets between the
# stack's gaps routed 0.06 to 0.17 ns slower a stage than estimated, and its
# registers ended latest (to 3.271 ns, the core tree 0.393 ns wide against
# the specification's 0.365 ns). A delay cell that the tree stage put ahead of
# a small subtree (clkbuf_pad_*) is taken out when that subtree's latest
# register lies beyond the earliest register plus the window less a guard
# (0.030 ns, for the routing of the joined nets and the later rounds), and
# its registers, less the cell's measured delay, stay above the earliest; the
# smallest subtrees go first, and a driver keeps at most 8 loads (the
# library's fanout limit). A cell whose whole delay can't go, since its
# subtree would then start below the earliest, is offered a faster size
# instead (resize_tree_cell). Returns {cells to take out} and
# {{cell delay that it must lose, most that it may lose, its latest and its
# earliest register} ...}.
proc tree_trims {tree} {
  set window 0.365
  set guard 0.030
  set arrivals [dict get $tree registers]
  set values [dict values $arrivals]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set aim [expr {$early + $window - $guard}]
  puts [format "eco: core tree %.3f to %.3f ns (%.3f ns), aim at most %.3f ns" $early $late [expr {$late - $early}] $aim]
  if {$late <= $aim} {
    return {{} {}}
  }
  set candidates {}
  dict for {inst driver} [dict get $tree parent] {
    if {![string match clkbuf_pad_* $inst] || ![dict exists $tree output $inst]} continue
    lassign [tree_registers $tree $inst] below others
    if {![llength $below] || $others} continue
    lappend candidates [list [llength $below] $inst $below]
  }
  set chosen {}
  set faster {}
  # registers below a cell offered a faster size, whose shift is not known here
  set covered [dict create]
  foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate count inst below
    if {[llength [lmap register $below {expr {[dict exists $covered $register] ? 1 : [continue]}}]]} continue
    set times [lmap register $below {dict get $arrivals $register}]
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    if {$high <= $aim} continue
    set delay [expr {[dict get $tree output $inst] - [dict get $tree input $inst]}]
    if {$low - $delay < $early + 0.010} {
      puts [format "eco: %s (%d registers %.3f to %.3f ns) kept: without its %.3f ns the earliest would fall below %.3f ns" \
        $inst $count $low $high $delay [expr {$early + 0.010}]]
      set order [lsort -real -index 1 [lmap register $below {list $register [dict get $arrivals $register]}]]
      lappend faster [list $inst [expr {$high - $aim}] [expr {$low - $early - 0.010}] \
        [lindex $order end 0] [lindex $order 0 0]]
      foreach register $below {
        dict set covered $register 1
      }
      continue
    }
    set driver [dict get $tree parent $inst]
    set fanout [expr {[llength [dict get $tree loads $driver]] - 1 + [llength [dict get $tree loads $inst]]}]
    if {$fanout > 8} {
      puts [format "eco: %s kept: %s would drive %d loads" $inst $driver $fanout]
      continue
    }
    # the joined net's driver takes this cell's loads
    dict set tree loads $driver [concat [lsearch -all -inline -not -exact [dict get $tree loads $driver] $inst] \
      [dict get $tree loads $inst]]
    foreach register $below {
      dict set arrivals $register [expr {[dict get $arrivals $register] - $delay}]
    }
    puts [format "eco: %s (%d registers %.3f to %.3f ns) taken out, %.3f ns" $inst $count $low $high $delay]
    lappend chosen $inst
  }
  set values [dict values $arrivals]
  puts [format "eco: core tree by estimate after %d cells taken out %.3f to %.3f ns" [llength $chosen] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [list $chosen $faster]
}

# A delay cell of the tree made faster: each larger buffer is tried in place
# and timed with this round's extraction at the subtree's latest and earliest
# registers (their clock arrival at the slow corner, less the 5% late
# derate; the cell's own output understates the gain, since a larger buffer
# also sharpens the slew below it: pass-20's clkbuf_pad_5 as sg13g2_buf_8
# gained 0.025 ns at its output and 0.047 ns at its registers). The size kept
# is the first that takes off the delay needed at the latest, else the
# fastest that takes off no more than allowed at the earliest. Only a buffer
# (sg13g2_buf_*) is resized.
proc resize_tree_cell {name need allowed latest earliest} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set start [[$inst getMaster] getName]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set place [lsearch $sizes $start]
  if {$place < 0} {
    puts "eco: $name ($start) is not a buffer, kept"
    return 0
  }
  set pins {}
  foreach register [list $latest $earliest] {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin] != 1} {
      error "eco: no clock pin $register/CLK"
    }
    lappend pins $pin
  }
  set before [lmap pin $pins {get_property $pin arrival_max_rise}]
  set kept $start
  set gain 0.0
  foreach master [lrange $sizes [expr {$place + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [lmap pin $pins was $before {expr {($was - [get_property $pin arrival_max_rise]) / 1.05}}] at_latest at_earliest
    if {$at_earliest > $allowed} break
    set kept $master
    set gain $at_latest
    if {$at_latest >= $need} break
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  puts [format "eco: %s from %s to %s, %.3f ns faster at its latest register (%.3f ns needed, at most %.3f ns)" \
    $name $start $kept $gain $need $allowed]
  return [expr {$kept ne $start}]
}

# a delay cell of the tree taken out: its loads join its input net
proc remove_tree_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  $inst setDoNotTouch false
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set wire [$output getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $output
}

# Weak drivers of long routed nets: repair cannot buffer some of these nets
# (RSZ-0075: pass-9's worst path, an o21ai_1 and a nand3_1 driving 234 and
# 208 fF at 3.5 and 3.2 ns of slew) and has no larger size of those gates, so
# a strong buffer beside the driver takes the wire. insert_buffer leaves the
# loads on the routed net, whose extracted parasitics then stay right, and
# gives the driver a new short net. Drivers are chosen by slew alone: chosen
# from the paths still failing after repair, pass-11's first round took the
# same lane product path from -0.255 to -0.535 ns in three sets.
proc isolate_driver {pin stem} {
  # by object: names with escaped brackets are not found by name in the database
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getInst] isDoNotTouch]} {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${stem}_buffer -net_name ${stem}_net
  return 1
}

proc isolate_weak_drivers {slew_limit} {
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set round 1
  while {[lsearch -glob $names eco_${round}_isolate_*] >= 0} {
    incr round
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_.*_[12]$} $master] || [string match *dlygate* $master]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slew_max] > $slew_limit} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  set added 0
  dict for {name pin} $drivers {
    incr added [isolate_driver $pin eco_${round}_isolate_$added]
  }
  puts "eco: set $round, $added weak drivers with slew over $slew_limit ns isolated behind sg13g2_buf_8"
  return $added
}

# Half-perimeter of the bounding box of a net's pins, in um.
proc net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                 ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# Weak drivers of long nets on the paths that setup repair leaves under
# slack_limit: each single- or double-strength gate or register output on
# such a path whose slew exceeds slew_limit and whose net spans more than
# span_limit um takes an sg13g2_buf_8 beside it. Pass-22's sign-off missed
# setup on lane 4's product[24] path by 0.041 ns, and 0.86 ns of it was its
# last gate, an sg13g2_xnor2_1 driving 236 um to the register (80 fF, 1.05
# ns of slew, which also took the register's setup time from 0.33 to 0.57
# ns); the ECO's repair had swapped pins on it in three rounds. The 13
# endpoints under 0.23 ns there had 14 such drivers, on nets of 147 to 599
# um. The spans keep the choice to long nets: pass-11's isolation on the
# failing paths after repair, by slew alone, chose drivers of short nets and
# lost 0.28 ns. This runs after setup repair, since the session keeps the
# extracted wire on the driver's side of a new buffer until the nets are
# routed again (read on pass-22's database: the buffer added 0.36 ns there
# and took nothing off), so that repair, seeing only a slower path, would
# undo it.
proc isolate_path_drivers {slack_limit slew_limit span_limit} {
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set round 1
  while {[lsearch -glob $names eco_${round}_path_*] >= 0} {
    incr round
  }
  set drivers [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_limit]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^sg13g2_.*_[12]$} $master] || [string match *dlygate* $master]} continue
      if {[get_property $pin slew_max] <= $slew_limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [net_span $net] <= $span_limit} continue
      dict set drivers [get_full_name $pin] $pin
    }
  }
  set added 0
  dict for {name pin} $drivers {
    set slew [get_property $pin slew_max]
    set span [net_span [[sta::sta_to_db_pin $pin] getNet]]
    if {[isolate_driver $pin eco_${round}_path_$added]} {
      puts [format "eco: %s, slew %.3f ns, %.0f um of net, isolated" $name $slew $span]
      incr added
    }
  }
  puts "eco: set $round, [llength $ends] endpoints under [format %.3f $slack_limit] ns, $added weak drivers of long nets on their paths isolated behind sg13g2_buf_8"
  return $added
}

# Nets whose extracted resistor network does not join all of their pins, read
# from a SPEF file. Pass-24's sign-off failed its parasitics check on one
# such net, net2030 (a tie cell's net to wc_y0_f's byte masks and a collar
# register's RESET_B): the extraction left RESET_B's via stack on a node of
# its own, while the router and LVS found the net joined. This extraction,
# the same OpenRCX with the same rules, shows it too, and the net is routed
# again.
proc split_nets {spef} {
  set file [open $spef]
  set names [dict create]
  set split {}
  set net ""
  set section ""
  while {[gets $file line] >= 0} {
    if {$section eq "map"} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set names $key $name
        continue
      }
      if {![regexp {^\*(D_NET|PORTS|POWER_NETS|GROUND_NETS)} $line]} {
        continue
      }
      set section ""
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set net $key
      set pins {}
      array unset parent
      set section conn
      continue
    }
    if {$net eq ""} continue
    if {[regexp {^\*(CONN|CAP|RES)} $line -> part]} {
      set section [string tolower $part]
      continue
    }
    if {[string match {\*END*} $line]} {
      if {[array size parent] && [llength $pins] > 1} {
        set roots {}
        foreach pin $pins {
          set node $pin
          while {$parent($node) ne $node} {
            set node $parent($node)
          }
          if {$node ni $roots} {
            lappend roots $node
          }
        }
        if {[llength $roots] > 1} {
          lappend split [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
        }
      }
      set net ""
      set section ""
      continue
    }
    if {$section eq "conn" && [regexp {^\*[IP]\s+(\S+)} $line -> pin]} {
      lappend pins $pin
      if {![info exists parent($pin)]} {
        set parent($pin) $pin
      }
    } elseif {$section eq "res" && [regexp {^\d+\s+(\S+)\s+(\S+)\s+\S+} $line -> a b]} {
      foreach node [list $a $b] {
        if {![info exists parent($node)]} {
          set parent($node) $node
        }
      }
      while {$parent($a) ne $a} {
        set a $parent($a)
      }
      while {$parent($b) ne $b} {
        set b $parent($b)
      }
      if {$a ne $b} {
        set parent($a) $b
      }
    }
  }
  close $file
  return $split
}

# Macro outputs whose net carries at least share of the macros' capacitance
# limit (0.064 pF at the slow corner in the kit's Liberty of all three SRAMs),
# by this extraction. Pass-24's sign-off read cq_0's A_DOUT[27] at 64.99 fF
# (220 um of wire to a repair buffer), where the ECO's own rounds had found
# no pin over the limit.
proc macro_outputs_near_limit {share} {
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      sta::redirect_string_begin
      report_net -digits 5 [get_full_name $net]
      set report [sta::redirect_string_end]
      if {![regexp {Total capacitance:\s*(?:[0-9.eE+-]+-)?([0-9.eE+]+)} $report -> total]} {
        error "eco: no total capacitance for [get_full_name $net]\n$report"
      }
      if {$total >= $share * 0.064} {
        lappend near [list $pin $total]
      }
    }
  }
  return $near
}

proc report_slack {label} {
  puts "eco: slack $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# snapshot of placement and connectivity
proc net_key {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
# an earlier version of this ECO left standard cells locked
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_key $net]
}

extract
set ::clock_tree_built 1
uplevel #0 [list source $::env(RODNA_SDC)]
set_propagated_clock [all_clocks]
report_slack before
# The SRAM clock leads were set at the tree stage with placement parasitics
# on a branch whose wires cross no macro; they are measured again here with
# the extraction, and a pin off the aim takes one fine step below.
set aim $::env(SRAM_CLOCK_LEAD)
set leads [measure_leads]
set leads_off 0
dict for {macro pins} $leads {
  puts [format "eco: %s lead A_CLK %.3f A_BIST_CLK %.3f ns" $macro [dict get $pins clock] [dict get $pins gate]]
  foreach pin {clock gate} {
    if {abs([dict get $pins $pin] - $aim) > 0.075} {
      incr leads_off
    }
  }
}
# nets to route again for their extraction, and macro outputs near their
# capacitance limit (within 5%)
set split [split_nets $::spef]
puts "eco: [llength $split] nets whose extracted network is split: [lrange $split 0 9]"
set near_outputs [macro_outputs_near_limit 0.95]
puts "eco: [llength $near_outputs] macro outputs at 95% of their capacitance limit or more"
# ECO_TREE_TRIMS=0 (the fourth round, whose edits no later round measures)
# leaves the core tree as it is; otherwise it is read and trimmed below
set tree_cells {}
set tree_faster {}
if {![info exists ::env(ECO_TREE_TRIMS)] || $::env(ECO_TREE_TRIMS)} {
  lassign [tree_trims [measure_tree]] tree_cells tree_faster
}
# ECO_SKIP_CLEAN=1 (the final stage's third and fourth rounds): a round whose
# extraction finds setup of at least ECO_SETUP_TARGET, hold of at least
# ECO_HOLD_MARGIN (to the picosecond), no slew or capacitance miss, no tree
# trim to make and every SRAM lead inside the specification's window makes no
# edit, and says so
if {[info exists ::env(ECO_SKIP_CLEAN)] && $::env(ECO_SKIP_CLEAN)} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: extracted, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d SRAM leads outside the window, %d split nets, %d macro outputs near their limit" \
    $setup $hold $slews $caps $leads_off [llength $split] [llength $near_outputs]]
  if {$setup >= $::env(ECO_SETUP_TARGET) && $hold >= $::env(ECO_HOLD_MARGIN) - 0.001 &&
      $slews == 0 && $caps == 0 && $leads_off == 0 && ![llength $tree_cells] && ![llength $tree_faster] &&
      ![llength $split] && ![llength $near_outputs]} {
    puts "eco: nothing to repair, no edit made"
    return
  }
}
# Global routing's incremental mode starts ahead of the first edit, so that
# the router sees every net that the ECO creates: started after the trims on
# pass-15, it left a delay cell's new net (sram_clock_cq_0_u_macro_gate_eco_0)
# without a guide, and the detailed router left it unrouted.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
foreach name $tree_cells {
  remove_tree_cell $name
}
set resized 0
foreach entry $tree_faster {
  incr resized [resize_tree_cell {*}$entry]
}
puts "eco: core tree, [llength $tree_cells] delay cells taken out, $resized made faster"
set added 0
# ECO_SRAM_TRIMS=0 leaves the branch as it is (a round on a database whose
# leads an earlier round has already measured). Otherwise a pin whose lead
# lies outside 0.46 to 0.59 ns (the specification's window less 0.01 ns a
# side) takes one fine step: the cell that drives it
# alone (the last cell of its delay chain, set at the tree stage) moves one
# place along the ladder below, later for a lead too large and earlier for
# one too small. A pin with no cell of its own, or whose cell is at the
# ladder's end, takes its step on a cell that it shares (shared_steps).
# The ladder ends at sg13g2_buf_16, the branch's trunk cell: pass-22's
# low leads hung on repeaters and gap buffers of sg13g2_buf_8. A pin inside
# the window takes no step: a step moves its pins by -0.020 to +0.089 ns
# once the stepped cell's net is routed again, and on pass-23 the third
# round's steps of pins at 0.453 to 0.475 ns (inside, but more than 0.05 ns
# under the aim) took wc_y1's A_CLK pins from 0.463 to 0.443 ns.
set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set unstepped {}
set stepped_pins {}
if {![info exists ::env(ECO_SRAM_TRIMS)] || $::env(ECO_SRAM_TRIMS)} {
  dict for {macro pins} $leads {
    foreach pin {clock gate} {
      set lead [dict get $leads $macro $pin]
      if {$lead >= 0.46 && $lead <= 0.59} continue
      set iterm [[$block findInst $macro.u_macro] findITerm A_CLK]
      if {$pin eq "gate"} {
        set iterm [[$block findInst $macro\_collar.u_macro_clock_gate.u_cell] findITerm CLK]
      }
      set net [$iterm getNet]
      set driver ""
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      set place [expr {$driver eq "" ? -1 : [lsearch $ladder [[$driver getMaster] getName]]}]
      if {$loads != 1 || $place < 0} {
        puts [format "eco: %s %s lead %.3f ns, no cell of its own to step" $macro $pin $lead]
        lappend unstepped [list $macro $pin $lead $iterm]
        continue
      }
      # a lead too large wants the pin later: a slower cell, earlier in the ladder
      set next [expr {$lead > $aim ? $place - 1 : $place + 1}]
      if {$next < 0 || $next >= [llength $ladder]} {
        puts [format "eco: %s %s lead %.3f ns, %s is at the ladder's end" $macro $pin $lead [$driver getName]]
        lappend unstepped [list $macro $pin $lead $iterm]
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
      puts [format "eco: %s %s lead %.3f ns, %s from %s to %s" $macro $pin $lead [$driver getName] \
        [lindex $ladder $place] [lindex $ladder $next]]
      lappend stepped_pins "$macro $pin"
      incr added
    }
  }
  # A pin with no cell of its own to step takes its step on the nearest cell
  # above it on the ladder that feeds SRAM clock pins alone, with none of
  # them stepped already and every one of them on the same side of the aim
  # with room for a step (a lead too small: every pin below at most
  # 0.54 ns; too large: at least 0.51 ns). Pass-22 routed its leads at 0.434
  # to 0.542 ns, the seven below the window on pins that share their last
  # cells (a gap's pins, or a side's). One step a cell; the next round
  # measures it.
  incr added [shared_steps $unstepped $stepped_pins $leads $aim $ladder]
}
# An A_CLK pin that hangs on the strip without a cell of its own sees the
# strip's wire slew at every corner, against the SRAM's limit of 0.595 ns
# (slow), 0.476 ns (typical) and 0.38 ns (fast): pass-16, whose strips drive
# the pins directly, read 0.59 ns at the typical corner on five pins. Such a
# pin, at over 0.30 ns at the slow corner, gets an sg13g2_buf_4 beside it.
set local 0
dict for {macro pins} $leads {
  set iterm [[$block findInst $macro.u_macro] findITerm A_CLK]
  set slew [get_property [get_pins $macro.u_macro/A_CLK] slew_max]
  if {$slew <= 0.30} continue
  set stem sram_clock_${macro}_a_clk
  if {[$block findInst ${stem}_buffer] ne "NULL"} continue
  set input [$iterm getNet]
  set net [odb::dbNet_create $block $stem]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${stem}_buffer]
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  puts [format "eco: %s A_CLK slew %.3f ns, a buffer of its own" $macro $slew]
  incr local
}
puts "eco: $local A_CLK pins given a buffer of their own"
# A split net that a tie cell drives: each standard-cell input on it takes a
# tie cell of its own beside it, so that its route changes. Routed again as
# it was, pass-24's net2030 (an sg13g2_tiehi to wc_y0_f's byte masks, four
# antenna diodes and a collar register's RESET_B) came back with the same
# via stack at RESET_B and the same split (pass-24e). A split net of any
# other driver is only routed again.
set tie_loads 0
foreach name $split {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: split net $name is not in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} continue
  set tie_master [[$driver getInst] getMaster]
  set tie_output [[$driver getMTerm] getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [[$load getMaster] getName] eq "sg13g2_antennanp"} continue
    set index 0
    while {[$block findInst eco_tie_$index] ne "NULL"} {
      incr index
    }
    set tie [odb::dbInst_create $block $tie_master eco_tie_$index]
    set tie_net [odb::dbNet_create $block eco_tie_${index}_net]
    lassign [$load getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm $tie_output] connect $tie_net
    puts "eco: [$load getName]/[[$iterm getMTerm] getName] on split net $name, a tie cell of its own (eco_tie_$index)"
    incr tie_loads
  }
}
puts "eco: $tie_loads loads of split tie nets given a tie cell of their own"
# global_connect skips cells marked dont_touch: pass-8's test-clock delay
# cells, kept after the tree, reached sign-off with no supply
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch true
}
puts "eco: SRAM clock branch, $added pins stepped"

# Weak gates on long routed nets, by their extracted slew at the slow corner,
# take a strong buffer before repair: IHP has no larger o21ai, nand3 or nand4,
# and repair met such nets with estimates on the wires that it had changed.
isolate_weak_drivers 1.5
source [file join $::env(RODNA_ROOT) flow repair_design.tcl]
repair_design_helper

# A macro input near its slew limit gets a stronger driver: a buffer is sized
# up, and a gate gets a strong buffer beside it. Pass-12 left five macro data
# pins at up to 0.661 ns against 0.595 ns, behind sg13g2_buf_4 and o21ai_1
# drivers that repair_design passed.
set sized 0
set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin slew_max] < 0.55} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
}
dict for {name driver} $drivers {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[dict exists $next_size $master]} {
    replace_cell $cell [dict get $next_size $master]
  } else {
    set index 0
    while {[$block findInst eco_macro_input_${index}_buffer] ne "NULL"} {
      incr index
    }
    isolate_driver $driver eco_macro_input_$index
  }
  incr sized
}
puts "eco: $sized drivers of macro inputs made stronger"

# A macro output at 95% of its capacitance limit or more in this extraction
# gets a buffer of its own at the pin. On pass-18 cq_0's A_DOUT[27] drove
# 220 um of wire to a repair buffer that placement had put beyond the next
# macro column: 66.41 fF against the macro's 64 fF at the slow corner, which
# repair_design, timing the net by its own estimate, did not see in three
# rounds. Up to pass-24 only pins over the limit took one; pass-24's
# sign-off read the same pin at 64.99 fF, which the rounds had read under it.
# The nets are read before the repairs above, which time changed nets by
# estimate.
set buffered 0
foreach entry $near_outputs {
  lassign $entry pin total
  set index 0
  while {[$block findInst eco_macro_output_${index}_buffer] ne "NULL"} {
    incr index
  }
  incr buffered [isolate_driver $pin eco_macro_output_$index]
  puts [format "eco: %s at %.2f fF, buffered at the pin" [get_full_name $pin] [expr {$total * 1000}]]
}
puts "eco: $buffered macro outputs buffered at the pin"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
isolate_path_drivers [expr {$::env(ECO_SETUP_MARGIN) + 0.15}] 0.5 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack "after repair, before legalizing"

# legalize new and resized cells around the cells that stay. Cells are
# locked for it and freed after by list: isFixed is true of a locked cell,
# and a test on it left every cell locked, so that on pass-9 the second
# round's resized cells could not move and overlapped their neighbours.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net] || $name in $split}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before_cells [$inst getName]]
      if {[lrange $was 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] || [lindex $was 0] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: [llength $changed_cells] new or resized cells, $rerouted nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
# rerouted long nets can break the antenna rule again (pass-8: one net at a
# ratio of 243 after a single repair), so repair and route until none is left
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 4} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {[check_antennas]} {
  puts "eco: antenna violations left after $antenna_rounds repairs"
}
# every net with two or more pins has wires
source [file join $::env(RODNA_ROOT) flow unrouted.tcl]
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets with no wires after detailed routing: [lrange $unrouted 0 9]"
}

extract
report_slack after
set split_after [split_nets $::spef]
puts "eco: after routing, [llength $split_after] nets whose extracted network is split: [lrange $split_after 0 9]"
dict for {macro pins} [measure_leads] {
  puts [format "eco: %s lead after A_CLK %.3f A_BIST_CLK %.3f ns" $macro [dict get $pins clock] [dict get $pins gate]]
}
if {[llength $tree_cells] || [llength $tree_faster]} {
  set values [dict values [dict get [measure_tree] registers]]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  puts [format "eco: core tree after %.3f to %.3f ns (%.3f ns)" $early $late [expr {$late - $early}]]
}
file delete $::spef [file rootname $::spef]_slow.spef [file rootname $::spef]_fast.spef
