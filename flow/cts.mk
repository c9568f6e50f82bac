# clock trees: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 100
# the SRAM clock pins leave the tree before it is built and get an early branch after it
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RODNA_SDC = $(RODNA_ROOT)/constraints/rodna_dcd.sdc
export HOLD_SLACK_MARGIN = 0.05
# the SRAM clock pins lead the registers' mean by this much at the slow corner
export SRAM_CLOCK_LEAD = 0.525
