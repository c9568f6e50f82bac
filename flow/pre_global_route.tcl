# the layer adjustments are set again, since the flow applies them only at the floorplan
source [file join $::env(RODNA_ROOT) flow fastroute.tcl]
source [file join $::env(RODNA_ROOT) flow macro_antennas.tcl]

# The tree's non-default rules come off. With them, global routing of pass-3
# spent a series of 20 rounds on each clock net whose rule it gave up in turn.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the stage's repair after routing takes the specification's margins and longest wire
source [file join $::env(RODNA_ROOT) flow repair_design.tcl]
