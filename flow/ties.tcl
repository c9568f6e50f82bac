# shared tie cells: one per group of up to eight nearby loads, instead of one per load
set block [ord::get_db_block]
set tile [expr {50 * [$block getDbUnitsPerMicron]}]
set group_size 8

foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set loads 0
  set by_tile [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $output] getNet]
    # ties on ports and kept nets stay as they are
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend by_tile [list [expr {$y / $tile}] [expr {$x / $tile}]] [list $x $iterm]
      incr loads
    }
  }

  # loads by 50 um tile, cut into groups along x, each group on the next tie of the pool
  set groups {}
  dict for {key members} $by_tile {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $group_size} {
      lappend groups [lmap member [lrange $members $first [expr {$first + $group_size - 1}]] {lindex $member 1}]
    }
  }
  set used 0
  foreach group $groups {
    if {$used < [llength $ties]} {
      set tie [lindex $ties $used]
      set net [[$tie findITerm $output] getNet]
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] shared_${master}_$used]
      set net [odb::dbNet_create $block shared_${master}_$used]
      [$tie findITerm $output] connect $net
      $tie setPlacementStatus PLACED
    }
    incr used
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }

  # ties left without a load
  foreach tie [lrange $ties [expr {min($used, [llength $ties])}] end] {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "shared ties: $master from [llength $ties] to $used cells for $loads loads"
}
