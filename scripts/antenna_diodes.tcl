# usage, from the project's root: ODB=6_final.odb openroad -exit -no_init -no_splash scripts/antenna_diodes.tcl
# The antenna diodes of a database: how many, which step put them there (by
# name: macro_diode_* from flow/macro_antennas.tcl, one beside each macro input
# and each gate that a macro output drives, since the SRAM abstracts carry no
# antenna values; the router's repair names its own), on which nets (clock or
# signal, joined to a macro pin or not) and on which routing layers those
# nets run. It judges nothing.
proc stop {message} {
  puts "antenna_diodes: FAIL $message"
  exit 2
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no database: set ODB"
}
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set by_origin [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set name [$inst getName]
  regsub {_?[0-9]+$} $name {} origin
  dict incr by_origin $origin
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    dict incr by_origin "(unconnected)"
    continue
  }
  dict incr nets [$net getName]
}
set total [tcl::mathop::+ 0 {*}[dict values $by_origin]]
puts "antenna_diodes: $total diodes on [dict size $nets] nets"
dict for {origin count} $by_origin {
  puts [format "  origin %-24s %6d" $origin $count]
}
# the nets: kind, macro pin, layers of their routed wires
set kinds [dict create]
set layers [dict create]
set top_layers [dict create]
dict for {name count} $nets {
  set net [$block findNet $name]
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  dict incr kinds "[$net getSigType] [expr {$macro ? {joined to a macro pin} : {no macro pin}}]" $count
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict incr kinds "unrouted" $count
    continue
  }
  set used {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $used} {
      lappend used [$layer getName]
    }
  }
  foreach layer $used {
    dict incr layers $layer $count
  }
  set top [lindex [lsort -dictionary $used] end]
  dict incr top_layers $top $count
}
dict for {kind count} $kinds {
  puts [format "  nets %-34s %6d diodes" $kind $count]
}
foreach layer [lsort -dictionary [dict keys $layers]] {
  puts [format "  diodes on nets that use %-8s %6d" $layer [dict get $layers $layer]]
}
foreach layer [lsort -dictionary [dict keys $top_layers]] {
  puts [format "  diodes on nets whose top layer is %-8s %6d" $layer [dict get $top_layers $layer]]
}
puts "antenna_diodes: done"
