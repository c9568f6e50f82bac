# usage, from the project's root: ODB=final.odb openroad -exit -no_init -no_splash scripts/floorplan_figures.tcl
# The plan states no tolerance, so the bounds are those of the placement check: aspect
# ratio within 0.01 of 1.6 and utilization from 45 to 65%. UTIL_MIN_PCT and UTIL_MAX_PCT
# replace the utilization bounds.

set plan_aspect 1.6
set plan_utilization 52.0
set plan_macro_area 1078332.0
set plan_cell_area 620000.0
set plan_core_area 3.266e6

proc finish {verdict} {
  puts "floorplan_figures: $verdict"
  exit [expr {$verdict ne "PASS"}]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  finish "FAIL no database: set ODB to an .odb file"
}
set lowest 45.0
set highest 65.0
if {[info exists ::env(UTIL_MIN_PCT)]} {
  set lowest $::env(UTIL_MIN_PCT)
}
if {[info exists ::env(UTIL_MAX_PCT)]} {
  set highest $::env(UTIL_MAX_PCT)
}
if {![string is double -strict $lowest] || ![string is double -strict $highest]} {
  finish "FAIL utilization bounds are not numbers"
}

set_thread_count 4
if {[catch {read_db $::env(ODB)} message]} {
  finish "FAIL cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "FAIL $::env(ODB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  finish "FAIL the block has no core area"
}
set core_area [expr {$core_width * $core_height}]

# cells without fill, decap and taps, and macros
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set cell_area [expr {$cell_area + $area}]
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-24s %18s %18s" figure plan measured]
puts [format "%-24s %18.0f %18.0f" "standard cells (um2)" $plan_cell_area $cell_area]
puts [format "%-24s %18.0f %18.0f" "macros (um2)" $plan_macro_area $macro_area]
puts [format "%-24s %18.3f %18.3f" "core (mm2)" [expr {$plan_core_area / 1e6}] [expr {$core_area / 1e6}]]
puts [format "%-24s %18s %18s" "core (um)" "2286 x 1429" [format "%.2f x %.2f" $core_width $core_height]]
puts [format "%-24s %18.3f %18.3f" "core aspect ratio" $plan_aspect $aspect]
puts [format "%-24s %18.1f %18.1f" "utilization (%)" $plan_utilization $utilization]
puts [format "utilization %+.1f points against the plan, bounds %.1f to %.1f%%" [expr {$utilization - $plan_utilization}] $lowest $highest]

set failures {}
if {$macros != 13 || abs($macro_area - $plan_macro_area) > 1.0} {
  lappend failures [format "%d macros of %.0f um2, not 13 of %.0f um2" $macros $macro_area $plan_macro_area]
}
if {abs($aspect - $plan_aspect) > 0.01} {
  lappend failures [format "core aspect ratio %.3f, not within 0.01 of %.1f" $aspect $plan_aspect]
}
if {$utilization < $lowest || $utilization > $highest} {
  lappend failures [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization $lowest $highest]
}
if {[llength $failures]} {
  finish "FAIL [join $failures {, }]"
}
finish PASS
