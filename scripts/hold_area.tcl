# usage, from the project's root: ODB=final.odb openroad -exit -no_init -no_splash scripts/hold_area.tcl
# HOLD_LIMIT_PCT replaces the limit of 10% of standard-cell area.

proc finish {verdict} {
  puts "hold_area: $verdict"
  exit [expr {$verdict ne "PASS"}]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  finish "FAIL no database: set ODB to an .odb file"
}
set limit 10.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set limit $::env(HOLD_LIMIT_PCT)
}
if {![string is double -strict $limit]} {
  finish "FAIL HOLD_LIMIT_PCT is not a number"
}

set_thread_count 4
if {[catch {read_db $::env(ODB)} message]} {
  finish "FAIL cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "FAIL $::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# cell area without macros, fill, decap and taps
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set by_master [dict create]
set clock_delay_cells 0
set clock_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells

  # the resizer names its hold buffers holdN, and no RTL instance is a delay
  # cell; delay cells that drive a clock net are the clock trees' balance
  # (flow/clock_balance.tcl) and are counted apart
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net ne "" && [$output_net getSigType] eq "CLOCK"} {
    if {[string match sg13g2_dlygate* $name]} {
      incr clock_delay_cells
      set clock_delay_area [expr {$clock_delay_area + $area}]
    }
    continue
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master $name
  }
}
if {$cells == 0} {
  finish "FAIL no standard cells in $::env(ODB)"
}

foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-24s %6d" $master [dict get $by_master $master]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.0f um2" $hold_count $hold_area]
puts [format "clock-tree delay cells %d, %.0f um2 (not hold buffers)" $clock_delay_cells $clock_delay_area]
puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "hold share %.2f%% (limit %.2f%%)" $share $limit]
if {$share > $limit} {
  finish [format "FAIL hold buffers take %.2f%% of standard-cell area, over %.2f%%" $share $limit]
}
finish PASS
