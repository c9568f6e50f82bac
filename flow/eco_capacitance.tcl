# The ECO's fifth round, on the fourth round's routed and filled database
# (kept aside as 5_route_pre_eco_5.odb, so that a rerun does not stack): every
# driver whose net is over its Liberty capacitance limit by the routed
# extraction, with sign-off's corner scaling, is stepped up to the next drive
# strength of its cell until the limit holds, or takes a strong buffer at its
# pin when no stronger cell holds it. Only those cells move, and only their
# nets are routed again. The earlier rounds meet capacitance with
# repair_design, which times a net by its own estimate: pass-28's fourth round
# read one miss in its extraction and left it, and sign-off then failed the
# capture mode on a scan-enable buffer (sg13g2_buf_1 at 328.5 fF against
# 300 fF at the slow corner). The flow's constraints hold no input constant,
# so the nets of every mode are counted. A round that finds no miss makes no
# edit.
source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] unrouted.tcl]
eco_load 5_route_pre_eco_5.odb
remove_fillers
set block [ord::get_db_block]

# extraction in a session of its own, as in eco.tcl
set ::spef $::env(RESULTS_DIR)/5_route_eco_5.spef
proc extract_scaled {} {
  set snapshot $::env(RESULTS_DIR)/5_route_eco_5_extract.odb
  set script $::env(RESULTS_DIR)/5_route_eco_5_extract.tcl
  write_db $snapshot
  set file [open $script w]
  puts $file [list read_db $snapshot]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $::spef]
  close $file
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  file delete $snapshot $script
  set file [open $::spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit in $::spef"
    }
    set name [file rootname $::spef]_$corner.spef
    set file [open $name w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $name
    file delete $name
  }
  file delete $::spef
}

# driver pins over their capacitance limit, as OpenSTA reports them
proc capacitance_misses {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  set misses {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit load slack]} {
      dict set misses $pin [list $limit $load]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed capacitance line: $line"
    }
  }
  return $misses
}

proc net_key {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

extract_scaled
set ::clock_tree_built 1
uplevel #0 [list source $::env(RODNA_SDC)]
set_propagated_clock [all_clocks]
set misses [capacitance_misses]
puts "eco: round 5, [dict size $misses] drivers over their capacitance limit"
if {[dict size $misses] == 0} {
  puts "eco: nothing to repair, no edit made"
} else {
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_key $net]
  }
  global_route -start_incremental

  set buffered 0
  dict for {name entry} $misses {
    lassign $entry limit load
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set held 0
    if {[regexp {^(.*_)(\d+)$} $master -> base size]} {
      foreach step {2 4 8 16} {
        if {$step <= $size || [llength [get_lib_cells -quiet */$base$step]] == 0} continue
        replace_cell $cell [lindex [get_lib_cells */$base$step] 0]
        if {![dict exists [capacitance_misses] $name]} {
          puts [format "eco: %s at %.1f fF against %.1f fF, %s stepped to %s" $name [expr {$load * 1000}] \
                  [expr {$limit * 1000}] $master $base$step]
          set held 1
          break
        }
      }
    }
    if {!$held} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_5_capacitance_${buffered}_buffer -net_name eco_5_capacitance_${buffered}_net
      puts [format "eco: %s at %.1f fF against %.1f fF, buffered at the pin" $name [expr {$load * 1000}] [expr {$limit * 1000}]]
      incr buffered
    }
  }

  # legalize new and resized cells around the cells that stay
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
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]}]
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_5.rpt
  puts "eco: [llength $changed_cells] new or resized cells, $rerouted nets routed again"

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_5_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 4} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  if {[check_antennas]} {
    puts "eco: antenna violations left after $antenna_rounds repairs"
  }
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets with no wires after detailed routing: [lrange $unrouted 0 9]"
  }

  extract_scaled
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "eco: round 5 after routing, [dict size [capacitance_misses]] drivers over their capacitance limit"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set mark [open $::env(RESULTS_DIR)/5_route_eco_5.done w]
puts $mark "eco round 5 written to 5_route.odb"
close $mark
