# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
# the flow repairs timing only after the tree, so placement ends with a repair of its own
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair.tcl
# repair margins and the longest unbuffered wire, derived in the specification's timing-closure section
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_LENGTH = 1400
