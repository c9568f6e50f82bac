# eight chains by location: core flops, then a lockup latch, then fabric flops
set block [ord::get_db_block]
set db [ord::get_db]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the clock tree a register hangs on, traced back through gates and buffers
proc clock_domain {net} {
  global domain_of
  if {[info exists domain_of($net)]} {
    return $domain_of($net)
  }
  set domain other
  if {[llength [$net getBTerms]]} {
    set domain [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set name [$driver getName]
    if {[string match u_core_clock_mux?u_cell $name]} {
      set domain core
    } elseif {[string match u_fab_clock_mux?u_cell $name]} {
      set domain fabric
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          set domain [clock_domain [$input getNet]]
        }
      }
    }
  }
  set domain_of($net) $domain
  return $domain
}

# serpentine order in bands 40 um tall
proc by_location {insts} {
  set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set core_flops {}
set fabric_flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  # TAP registers and synchronizer first stages stay off the chains
  if {[string match u_tap.* $name] || [string match *stage1* $name]} {
    lappend left_out $inst
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  switch $domain {
    core { lappend core_flops $inst }
    fabric {
      lappend fabric_flops $inst
      set on_fabric($inst) 1
    }
    default { lappend left_out $inst }
  }
}

# left-out scan flops hold their functional input
foreach inst $left_out {
  set tie [new_cell sg13g2_tielo [$inst getName]_scan_tie $inst]
  set low [new_net [$inst getName]_scan_low]
  [$tie findITerm L_LO] connect $low
  [$inst findITerm SCE] connect $low
  [$inst findITerm SCD] connect $low
}

set flops [concat [by_location $core_flops] [by_location $fabric_flops]]
set chains 8
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net scan_in_$chain]
    $port connect $port_net
  }

  # the chains are stitched after the flow buffers its ports, so each scan input gets its buffer here
  set buffer [new_cell sg13g2_buf_2 scan_in_buffer_$chain [lindex $members 0]]
  set pins [$port getBPins]
  if {[llength $pins]} {
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  [$buffer findITerm A] connect $port_net
  set previous [new_net scan_in_${chain}_buffered]
  [$buffer findITerm X] connect $previous
  set previous_domain ""
  set previous_flop ""
  foreach inst $members {
    set domain [expr {[info exists on_fabric($inst)] ? "fabric" : "core"}]
    # a lockup latch, open while the core clock is low, where the chain leaves the core tree
    if {$previous_domain eq "core" && $domain eq "fabric"} {
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_$chain $inst]
      set high [new_net scan_lockup_${chain}_high]
      set tie [new_cell sg13g2_tiehi scan_lockup_${chain}_tie $inst]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [net_of [$latch findITerm Q] scan_lockup_${chain}_q]
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [net_of [$inst findITerm Q] [$inst getName]_q]
    set previous_domain $domain
    set previous_flop $inst
  }

  # scan_out leaves its tie cell for a buffer on the chain's last Q
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [new_cell sg13g2_buf_1 scan_out_buffer_$chain $previous_flop]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts "scan chain $chain: [llength $members] flops"
}
puts "scan stitch: [llength $core_flops] core, [llength $fabric_flops] fabric, [llength $left_out] left out, $lockups lockup latches"

# tie cells, the scan ones included, shared by nearby loads
source [file join [file dirname [info script]] ties.tcl]
global_connect
