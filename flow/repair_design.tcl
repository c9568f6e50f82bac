# repair_design with the margins and the longest wire of the specification's
# timing-closure section, for the flow's own repairs at placement and global routing
proc ::repair_design_helper {} {
  # A net into a dont_touch cell is held for the repair: buffering test_mode
  # for its length stopped placement at the clock multiplexers (RSZ-3006).
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch true
        lappend held $net
      }
    }
  }

  # The pass-through bus runs 784 um across each strip in its bus channel by
  # design, with 55% of its period. Buffered for its length, trial 11b put 160
  # repeaters in the west channel, and global routing overflowed over the macros
  # beside it. Its nets from the ports through buffers to the stages are held.
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match de_in* [$bterm getName]] || [string match de_out* [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch true
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set pin [expr {[$iterm isOutputSignal] ? "A" : "X"}]
      lappend queue [[$inst findITerm $pin] getNet]
    }
  }
  puts "repair_design: [llength $held] nets held (into dont_touch cells, and the pass-through bus)"
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
  foreach net $held {
    $net setDoNotTouch false
  }
}
