# usage: ODB=database SPEF=parasitics OUT=folder openroad -exit -no_init -no_splash scripts/scan_sdf.tcl
# Writes the fast corner's SDF of the shift mode, the netlist and the cells that carry the shift.

proc fail {message} {
  puts "scan sdf: $message"
  puts "scan sdf: FAIL"
  exit 1
}

foreach name {ODB SPEF OUT PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(OUT)

# fast corner views
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [list $library/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram {256x64 256x48 256x32} {
  lappend views $library/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
}
foreach view $views {
  if {![file readable $view] || [catch {read_liberty $view} message]} {
    fail "cannot read $view"
  }
}
if {![file readable $::env(ODB)] || [catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB)"
}
if {[catch {read_sdc $root/constraints/shift.sdc} message]} {
  fail "shift.sdc does not read: $message"
}
if {![file readable $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF)"
}

# nominal delays, with the tree's own latencies
unset_timing_derate
set_propagated_clock [all_clocks]
report_worst_slack -min

# cells that carry the shift: the trees, scan_en, the chains and their wire cells,
# found backwards from the pins that shift uses, up to the flops, latches and ports
set block [ord::get_db_block]
set shift_cells {}
set pending {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set shift_cells [$inst getName] 1
    lappend pending {*}[lmap pin {CLK SCE SCD} {$inst findITerm $pin}]
  } elseif {[string match sg13g2_dllrq* $master]} {
    dict set shift_cells [$inst getName] 1
    lappend pending [$inst findITerm GATE_N] [$inst findITerm D]
  }
}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending $iterm
      }
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {$net eq "NULL"} continue
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} continue
  } else {
    set driver $iterm
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $shift_cells [$inst getName]] || ![string match sg13g2_* $master]} continue
  dict set shift_cells [$inst getName] 1
  # the hold fix puts delay cells (sg13g2_dlygate*) in series, so the search
  # stops at flops, latches and ties only and goes on through every delay cell
  if {[regexp {^sg13g2_(sdf|dfrb|dl[lh]|tie)} $master]} continue
  # a clock gate passes its clock, and scan_en through SCE, so its enable cone stays out
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    if {[string match sg13g2_*lgcp* $master] && [[$input getMTerm] getName] eq "GATE"} continue
    lappend pending $input
  }
}
puts "scan sdf: [dict size $shift_cells] cells carry the shift"

set handle [open [file join $out shift_cells.txt] w]
foreach inst [$block getInsts] {
  if {[dict exists $shift_cells [$inst getName]]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle

# fillers, decaps, taps and antenna diodes have no function and no timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out rodna_dcd.v]
write_sdf -divider . -no_timestamp [file join $out fast.sdf]
puts "scan sdf: wrote [file join $out fast.sdf]"
