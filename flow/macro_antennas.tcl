# The SRAMs' abstracts carry no antenna values, so check_antennas can't see nets
# that cross their edge. A diode goes beside each macro input and beside each
# gate that a macro output drives.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master macro_diode_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "macro antennas: $::diodes diodes"

global_connect
detailed_placement
check_placement -verbose
