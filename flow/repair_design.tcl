# repair_design with the margins and the longest wire of the specification's
# timing-closure section, for the flow's own repairs at placement and global routing
proc ::repair_design_helper {} {
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
}
