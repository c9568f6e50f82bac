# usage: ODB=database OUT=file openroad -exit -no_init -no_splash scripts/chain_order.tcl
# Traces every chain from scan_in[n] to scan_out[n] and writes the chain order.

proc fail {message} {
  puts "chain order: $message"
  puts "chain order: FAIL"
  exit 1
}

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
file delete -force $::env(OUT)
if {![file readable $::env(ODB)]} {
  fail "no database at $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

set chains 8
# repair may put buffers, delay cells or inverters on a scan connection
set wire_cells {^sg13g2_(buf|dlygate[0-9a-z]*|inv)_[0-9]+$}
set max_depth 32

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock tree of a clock pin, traced back through buffers and clock gates
proc clock_tree {net} {
  global tree_of
  set path {}
  set tree other
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[info exists tree_of($net)]} {
      set tree $tree_of($net)
      break
    }
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match u_core_clock_mux?u_cell [$inst getName]]} {
      set tree core
      break
    }
    if {[string match u_fab_clock_mux?u_cell [$inst getName]]} {
      set tree fabric
      break
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  foreach visited $path {
    set tree_of($visited) $tree
  }
  return $tree
}

# whether a net carries a port's value through wire cells
proc from_port {net port} {
  set inversions 0
  for {set step 0} {$step < $::max_depth && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp $::wire_cells [master_of [$driver getInst]]]} {
      return 0
    }
    incr inversions [string match sg13g2_inv_* [master_of [$driver getInst]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [master_of [$driver getInst]] eq "sg13g2_tielo"}]
}

# scan loads of a net, searched through wire cells: each entry is the load
# (an iterm or a scan_out port) with the wire cells and inversions before it
proc scan_loads {net} {
  set found {}
  set queue [list [list $net {} 0]]
  set seen($net) 1
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net cells inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $cells $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
        lappend found [list pin $iterm $cells $inversions]
      } elseif {[regexp $::wire_cells $master] && [llength $cells] < $::max_depth} {
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL" || [info exists seen([$output getNet])]} continue
        set seen([$output getNet]) 1
        set inverting [string match sg13g2_inv_* $master]
        lappend queue [list [$output getNet] [concat $cells [list $inst]] [expr {$inversions + $inverting}]]
      }
    }
  }
  return $found
}

# trace
set lines {}
set lengths {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [master_of $inst]]} {
    set scan_flop($inst) 1
  }
}
if {![array size scan_flop]} {
  fail "no scan flops in $::env(ODB)"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set position 0
  set stage 0
  set polarity 0
  set previous_tree ""
  set latched 0
  set lockups {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain ends on net [$net getName] after $stage flops, before scan_out\[$chain\]"
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {
        lassign $load kind object
        expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}
      }]
      fail "chain $chain forks on net [$net getName] to [join $names {, }]"
    }
    lassign [lindex $loads 0] kind load cells inversions

    foreach cell $cells {
      if {[string match sg13g2_inv_* [master_of $cell]]} {
        set polarity [expr {!$polarity}]
      }
      lappend lines [list $chain $position $stage $polarity [$cell getName] [master_of $cell] -]
      incr position
    }

    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain reaches [$load getName] instead of scan_out\[$chain\]"
      }
      lappend lines [list $chain $position $stage $polarity [$load getName] port -]
      break
    }

    set inst [$load getInst]
    set name [$inst getName]
    if {[info exists chain_of($inst)]} {
      fail "chain $chain reaches $name a second time (first on chain $chain_of($inst))"
    }
    set chain_of($inst) $chain
    set master [master_of $inst]
    if {[string match sg13g2_dllrq_* $master]} {
      set tree [clock_tree [[$inst findITerm GATE_N] getNet]]
      if {$previous_tree ne "" && $tree ne $previous_tree} {
        fail "chain $chain: lockup latch $name is on the $tree tree, the flop before it on the $previous_tree tree"
      }
      set latched 1
      lappend lockups $position
    } else {
      set tree [clock_tree [[$inst findITerm CLK] getNet]]
      if {$tree ni {core fabric}} {
        fail "chain $chain: $name is clocked by neither test tree"
      }
      if {![from_port [[$inst findITerm SCE] getNet] scan_en]} {
        fail "chain $chain: SCE of $name does not come from scan_en"
      }
      if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
        fail "chain $chain passes from the $previous_tree tree to the $tree tree at $name without a lockup latch"
      }
      set previous_tree $tree
      set latched 0
      incr stage
    }
    lappend lines [list $chain $position $stage $polarity $name $master $tree]
    incr position

    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      fail "chain $chain: Q of $name is unconnected"
    }
    set net [$output getNet]
  }
  lappend lengths $stage
  lappend lockup_positions [expr {[llength $lockups] ? [join $lockups ,] : "-"}]
}

# scan flops off the chains hold their functional input
set tied 0
foreach inst [array names scan_flop] {
  if {[info exists chain_of($inst)]} continue
  if {![tied_low [[$inst findITerm SCE] getNet]] || ![tied_low [[$inst findITerm SCD] getNet]]} {
    fail "[$inst getName] is on no chain, and its SCE and SCD are not tied low"
  }
  incr tied
}

set handle [open $::env(OUT) w]
puts $handle "# scan chains of [$block getName], traced in [file tail $::env(ODB)]"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [lindex $lengths $chain] lockup [lindex $lockup_positions $chain]"
}
puts $handle "# chain position stage polarity instance cell clock"
foreach line $lines {
  puts $handle [join $line " "]
}
close $handle

for {set chain 0} {$chain < $chains} {incr chain} {
  set lockup [lindex $lockup_positions $chain]
  set latch [expr {$lockup eq "-" ? "no lockup latch" : "lockup latch at position $lockup"}]
  puts "chain order: chain $chain, [lindex $lengths $chain] flops, $latch"
}
puts "chain order: [tcl::mathop::+ {*}$lengths] flops on $chains chains, $tied scan flops tied off"
puts "chain order: wrote $::env(OUT)"
