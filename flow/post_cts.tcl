source /opt/signoff/sdc.tcl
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

# arrival of the rising clock_core edge at a pin, at the slow corner, in ns
proc arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

proc register_mean {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# the macros with their two clock pins: A_CLK, and the CLK of the gate that drives A_BIST_CLK
set root_net ""
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$pin eq "A_CLK"} {
    set root_net [$block findNet $net_name]
    dict set macros $inst_name clock [$inst findITerm A_CLK]
  } else {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "A_BIST_CLK"} {
        dict set macros [[$iterm getInst] getName] gate [$inst findITerm CLK]
      }
    }
  }
}
if {[dict size $macros] != 13} {
  error "sram clocks: [dict size $macros] macros found with both clock pins"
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

# early branch: a root buffer beside the multiplexer, one buffer for each
# side's strip of macros, and one beside each macro's clock pins
set sram_root_net [clock_net sram_clock_root]
add_buffer sg13g2_buf_16 sram_clock_root_buffer [[$root_driver getLocation]] $root_net $sram_root_net
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
dict for {name pins} $macros {
  lassign [pin_location [dict get $pins clock]] x y
  dict lappend sides [expr {$x < $die_center ? "west" : "east"}] $name
}
dict for {side names} $sides {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [pin_location [dict get $macros $name clock]] x y
    lappend xs $x
    lappend ys $y
  }
  set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set side_net [clock_net sram_clock_$side]
  add_buffer sg13g2_buf_16 sram_clock_${side}_buffer $center $sram_root_net $side_net
  foreach name $names {
    set pins [dict get $macros $name]
    set leaf_net [clock_net sram_clock_[string map {. _ / _} $name]]
    add_buffer sg13g2_buf_4 sram_clock_[string map {. _ / _} $name]_buffer \
      [pin_location [dict get $pins clock]] $side_net $leaf_net
    foreach pin {clock gate} {
      [dict get $pins $pin] connect $leaf_net
    }
  }
}
global_connect

# tune each pin's lead over the registers' mean arrival to the aim, with buffers
# in front of a pin that is too early
foreach clock [sta::all_clocks] {
  sta::set_propagated_clock $clock
}
set aim $::env(SRAM_CLOCK_LEAD)
set added 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [register_mean]
  set changed 0
  dict for {name pins} $macros {
    set lead(clock) [expr {$mean - [arrival $name/A_CLK]}]
    set lead(gate) [expr {$mean - [arrival $name/A_BIST_CLK]}]
    puts [format "sram clock lead, round %d: %s A_CLK %.3f A_BIST_CLK %.3f ns" $round $name $lead(clock) $lead(gate)]
    foreach pin {clock gate} {
      if {$lead($pin) > $aim + 0.04} {
        set iterm [dict get $pins $pin]
        set input [$iterm getNet]
        set delayed [clock_net [$input getName]_d$round]
        $iterm disconnect
        $iterm connect $delayed
        add_buffer sg13g2_buf_1 [$delayed getName]_buffer [pin_location $iterm] $input $delayed
        incr changed
        incr added
      }
    }
  }
  if {!$changed} break
}
global_connect
puts "sram clocks: register mean [format %.3f $mean] ns at the slow corner, $added trim buffers"

foreach inst $::clock_muxes {
  $inst setDoNotTouch true
}

# constraints again with the tree built, then timing repair at both corners
set ::clock_tree_built 1
source $::env(RODNA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
