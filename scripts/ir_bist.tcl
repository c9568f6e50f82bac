# usage, from the project's root: ODB=final.odb [SPEF=typ.spef] openroad -exit -no_init -no_splash scripts/ir_bist.tcl
# IR_GROUPS picks BIST groups (default all four, 1 to 4), IR_LIMIT_PCT replaces the
# limit and IR_ACTIVITY the standard cells' input activity (0.1).

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/geometry.tcl

proc finish {verdict} {
  puts "ir_bist: $verdict"
  exit [expr {$verdict ne "PASS"}]
}

proc read_text {path} {
  if {![file readable $path]} {
    finish "FAIL cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  finish "FAIL no database: set ODB to an .odb file"
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
  finish "FAIL no parasitics file $::env(SPEF)"
}

# limit, clock and groups from the project's files
# ir_drop_pct holds decode power to 2% over 1.25, for activity uncertainty that
# BIST power doesn't have, so BIST is held to the 2% itself
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set limit $::env(IR_LIMIT_PCT)
} elseif {[regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_text $root/signoff/rodna_dcd.limits.toml] -> decode_limit]} {
  set limit [expr {1.25 * $decode_limit}]
} else {
  finish "FAIL no ir_drop_pct in signoff/rodna_dcd.limits.toml"
}
if {![string is double -strict $limit]} {
  finish "FAIL the drop limit $limit is not a number"
}
if {![regexp -line {^set period\(clk_core\) ([0-9.]+)$} [read_text $root/constraints/common.tcl] -> clock_period]} {
  finish "FAIL no clk_core period in constraints/common.tcl"
}
set activity 0.1
if {[info exists ::env(IR_ACTIVITY)]} {
  set activity $::env(IR_ACTIVITY)
}

# each collar's width and BIST group, as the top level wires them
set groups [dict create]
set widths [dict create]
set collars [regexp -all -inline {rodna_bist_collar\s*#\(\.WIDTH\s*\((\d+)\)\)\s*(\w+)_collar\s*\([^;]*\.select\s*\(bist_group_select\[(\d+)\]\)} \
  [read_text $root/rtl/rodna_dcd.sv]]
foreach {match width name group} $collars {
  dict lappend groups [expr {$group + 1}] $name
  dict set widths $name $width
}
if {[dict size $widths] != 13 || [dict size $groups] != 4} {
  finish "FAIL found [dict size $widths] collars in [dict size $groups] groups in rtl/rodna_dcd.sv, not 13 in 4"
}
set selected [lsort -integer [dict keys $groups]]
if {[info exists ::env(IR_GROUPS)]} {
  set selected $::env(IR_GROUPS)
}
foreach group $selected {
  if {![dict exists $groups $group]} {
    finish "FAIL no BIST group $group"
  }
}

# typical corner, as the sign-off power check uses
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_view $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![regexp -line {nom_voltage\s*:\s*([0-9.]+)} [read_text $cell_view] -> supply]} {
  finish "FAIL no nominal voltage in $cell_view"
}

# energy a BIST access and a data bit toggle, from each macro's own view
proc liberty_scalar {body pattern} {
  if {![regexp $pattern $body -> value]} {
    error "no match for $pattern"
  }
  return $value
}

set energy [dict create]
foreach width [lsort -unique [dict values $widths]] {
  set master RM_IHPSG13_1P_256x${width}_c2_bm_bist
  set view $library/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  set text [read_text $view]
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text] ||
      ![regexp {leakage_power_unit\s*:\s*"1nW"} $text]} {
    finish "FAIL $view has units other than pF, V and nW"
  }
  if {[catch {
    if {abs([liberty_scalar $text {nom_voltage\s*:\s*([0-9.]+)}] - $supply) > 1e-6} {
      error "its voltage differs from the standard cells' $supply V"
    }
    set clock_start [string first "pin(A_BIST_CLK)" $text]
    set data_start [string first "pin(A_BIST_DIN\[" $text]
    if {$clock_start < 0 || $data_start < 0} {
      error "no A_BIST_CLK or A_BIST_DIN pin"
    }
    set clock_pin [string range $text $clock_start [string first "pin(" $text [expr {$clock_start + 1}]]]
    set data_pin [string range $text $data_start [string first "timing()" $text $data_start]]
    set record [dict create master $master]
    set scalar {rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\)}
    dict set record write [liberty_scalar $clock_pin "when\\s*:\\s*\"A_BIST_MEN\\s*&\\s*A_BIST_WEN\\s*&\\s*!A_BIST_REN\"\\s*;\\s*$scalar"]
    dict set record read [liberty_scalar $clock_pin "when\\s*:\\s*\"A_BIST_MEN\\s*&\\s*!A_BIST_WEN\\s*&\\s*A_BIST_REN\"\\s*;\\s*$scalar"]
    if {![regexp {when\s*:\s*"A_BIST_MEN"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\);\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\)} $data_pin -> rise fall]} {
      error "no A_BIST_DIN energy"
    }
    dict set record bit [expr {($rise + $fall) / 2.0}]
    dict set record leakage [expr {[liberty_scalar $text {(?n)^\s*cell_leakage_power\s*:\s*([0-9.]+)}] * 1e-9}]
  } message]} {
    finish "FAIL $view: $message"
  }
  dict set energy $width $record
  lappend sram_views $view
}

set_thread_count 4
foreach view [list $cell_view {*}$sram_views] {
  if {[catch {read_liberty $view} message]} {
    finish "FAIL cannot read $view: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  finish "FAIL cannot read $::env(ODB): $message"
}
if {[catch {read_sdc $root/constraints/mbist.sdc} message]} {
  finish "FAIL mbist.sdc does not read: $message"
}
if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    finish "FAIL cannot read $::env(SPEF): $message"
  }
  set parasitics [file tail $::env(SPEF)]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# standard cells at the default activity with every clock running. Before the tree is built
# the multiplexer drives every register, and propagated slews would inflate register power.
set clock_mux [get_cells -quiet -hierarchical "u_core_clock_mux*" -filter "ref_name =~ sg13g2_mux2*"]
if {[llength $clock_mux] != 1} {
  finish "FAIL no single clock multiplexer under u_core_clock_mux"
}
set root_net [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "lib_pin_name == X"]]
if {[llength [get_pins -of_objects $root_net -filter "direction == input"]] > 8} {
  set clock_state "ideal clocks, before the tree"
} else {
  set_propagated_clock [all_clocks]
  set clock_state "propagated clocks"
}
set_power_activity -input -activity $activity -duty 0.5
utl::redirectStringBegin
report_power
set log [utl::redirectStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> total_power] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> timed_macro_power] ||
    ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> pad_power]} {
  finish "FAIL report_power gave no Total, Macro or Pad line"
}
set cell_power [expr {$total_power - $timed_macro_power - $pad_power}]

puts [format "typical corner %.2f V, mbist mode, parasitics %s" $supply $parasitics]
puts [format "standard cells %.1f mW at input activity %s, %s" [expr {1e3 * $cell_power}] $activity $clock_state]
puts [format "macros: March C- at clk_core %.3f ns, one access a cycle, half reads and half writes, every A_BIST_DIN bit toggling each cycle" $clock_period]
puts [format "  %-8s %10s %10s %12s %10s %10s" macro "write pJ" "read pJ" "bit pJ" "leak uW" "mW"]
dict for {width record} $energy {
  dict with record {
    set cycle [expr {($write + $read) / 2.0 + $width * $bit}]
    dict set energy $width power [expr {1e-3 * $cycle / $clock_period + $leakage}]
    puts [format "  256x%-4s %10.2f %10.2f %12.4f %10.3f %10.2f" $width $write $read $bit [expr {1e6 * $leakage}] [expr {1e3 * [dict get $energy $width power]}]]
  }
}

# macro instances under the wrappers
set instances [dict create]
foreach name [dict keys $widths] {
  if {[catch {find_macro $name} inst]} {
    finish "FAIL $inst"
  }
  set width [dict get $widths $name]
  if {[[$inst getMaster] getName] ne [dict get $energy $width master]} {
    finish "FAIL $name is [[$inst getMaster] getName], its collar is $width bits wide"
  }
  dict set instances $name [$inst getName]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# one run a group, with its macros at BIST power and the others at leakage
set worst_drop -1.0
set worst_where ""
foreach group $selected {
  set members [dict get $groups $group]
  set group_power 0.0
  dict for {name inst} $instances {
    set record [dict get $energy [dict get $widths $name]]
    if {$name in $members} {
      set power [dict get $record power]
      set group_power [expr {$group_power + $power}]
    } else {
      set power [dict get $record leakage]
    }
    set_pdnsim_inst_power -inst $inst -power $power
  }
  puts [format "group %d (%s): macros %.1f mW, with standard cells %.1f mW" $group [join $members ", "] \
    [expr {1e3 * $group_power}] [expr {1e3 * ($group_power + $cell_power)}]]
  foreach net {VDD VSS} {
    set voltages [file tempfile voltage_file]
    close $voltages
    utl::redirectStringBegin
    set status [catch {analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file} message]
    set log [utl::redirectStringEnd]
    if {$status} {
      puts [join [lrange [split $log \n] 0 20] \n]
      finish "FAIL analyze_power_grid on $net: $message"
    }
    if {![regexp -line {^Total power\s*:\s*(\S+)} $log -> grid_power] || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $log -> drop]} {
      finish "FAIL analyze_power_grid on $net gave no worst drop"
    }
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "  %s worst drop %.2f mV, %.3f%% of %.2f V (grid load %.1f mW)" $net [expr {1e3 * $drop}] $percent $supply [expr {1e3 * $grid_power}]]

    # worst cell and worst pin of an active macro
    set rows [split [string trim [read_text $voltage_file]] \n]
    file delete $voltage_file
    set worst_cell {"" 0 0 -1}
    set worst_macro {"" 0 0 -1}
    set macro_names [lmap name $members {dict get $instances $name}]
    foreach row [lrange $rows 1 end] {
      lassign [split $row ,] inst terminal layer x y voltage
      set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$node_drop > [lindex $worst_cell 3]} {
        set worst_cell [list $inst $x $y $node_drop]
      }
      if {$inst in $macro_names && $node_drop > [lindex $worst_macro 3]} {
        set worst_macro [list $inst $x $y $node_drop]
      }
    }
    if {[llength $rows] < 2} {
      finish "FAIL analyze_power_grid on $net wrote no pin voltages"
    }
    puts [format "    worst cell %s at (%.0f, %.0f) um, %.2f mV" {*}[lrange $worst_cell 0 2] [expr {1e3 * [lindex $worst_cell 3]}]]
    if {[lindex $worst_macro 3] < 0} {
      finish "FAIL the $net voltages hold no pin of group $group's macros"
    }
    puts [format "    worst active macro %s at (%.0f, %.0f) um, %.2f mV" {*}[lrange $worst_macro 0 2] [expr {1e3 * [lindex $worst_macro 3]}]]
    if {$percent > $worst_drop} {
      set worst_drop $percent
      set worst_where "group $group on $net"
    }
  }
}

puts [format "worst drop %.3f%% (%s), limit %.2f%% (%.1f mV)" $worst_drop $worst_where $limit [expr {10.0 * $limit * $supply}]]
if {$worst_drop > $limit} {
  finish [format "FAIL %.3f%% drop in %s, over %.2f%%" $worst_drop $worst_where $limit]
}
finish PASS
