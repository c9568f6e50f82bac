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
  puts "repair_design: [llength $held] nets into dont_touch cells held"
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
  foreach net $held {
    $net setDoNotTouch false
  }
}
