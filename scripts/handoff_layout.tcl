# usage, from the project's root:
#   HANDOFF_FINAL=results HANDOFF_OUT=build/handoff openroad -exit -no_init -no_splash scripts/handoff_layout.tcl
# Writes the LEF abstract and the two netlists from the final database:
#   rodna_dcd.lef       outline, pins with the TopMetal2 supply pins, and each
#                       occupied layer obstructed over the whole block
#   rodna_dcd.v         the logic: no fill, decap, tap or antenna diode, no supplies
#   rodna_dcd.phys.v    every instance of the layout, with VDD and VSS

source [file join [file dirname [info script]] handoff_common.tcl]
set ::handoff::name "handoff layout"

set_thread_count [::handoff::threads]
set block [::handoff::read_database]
file mkdir [::handoff::out]

# masters that carry no logic: by their LEF class, or with no signal pin
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {[$master getType] in $::handoff::physical_types || !$signals} {
    lappend physical $name
    ::handoff::say "physical $name [$master getType] [dict get $used $name]"
  }
}

# every macro of the layout has its entry in the sign-off configuration, whose
# Liberty views the timing model is written with
set macros [::handoff::macros]
foreach name [dict keys $used] {
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock] && $name ni $macros} {
    ::handoff::fail "the layout holds the macro $name, which has no \[\[macro\]\] entry"
  }
}

# the supply pins that the chip's grid meets
foreach {net use} {VDD POWER VSS GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [$bterm getSigType] ne $use} {
    ::handoff::fail "the database has no $use pin $net"
  }
  ::handoff::say "$net has [llength [$bterm getBPins]] pins"
}

set lef [::handoff::out rodna_dcd.lef]
write_abstract_lef -bloat_occupied_layers $lef
write_verilog -remove_cells $physical [::handoff::out rodna_dcd.v]
write_verilog -include_pwr_gnd [::handoff::out rodna_dcd.phys.v]
foreach file [list $lef [::handoff::out rodna_dcd.v] [::handoff::out rodna_dcd.phys.v]] {
  ::handoff::need $file "view"
  ::handoff::say "wrote $file"
}
::handoff::finish PASS
