# clock trees: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
# Pass-10's core tree had 20 buf_16 stages (3.6 ns at the slow corner),
# a buffer every 100 um down each H-tree trunk; with 5% OCV on the stages
# that launch and capture do not share, that cost about 0.2 ns of setup. A
# buf_16 drives 200 um of clock wire (about 35 fF at max RC) with room
# under the 150 ps clock-slew limit, so the trunks take half as many.
export CTS_BUF_DISTANCE = 200
# The tree builder's obstruction awareness took each west macro column with
# its halos as one blockage and put the buffers of trees whose sinks sit in
# the channels between macros at the column's edge, up to 700 um from their
# sinks (wc_y1_f_collar on pass-8). Without it the buffers fall where the
# tree puts them and legalizing moves them into the channels: 51 clock nets
# with sinks on two sides of a macro in place of 156, 2.8% less global-route
# wire, 2.269 ns core insertion in place of 2.768 (test clock, slow corner)
# and 1,103 hold buffers at the tree in place of 1,577 (pass-8's placement,
# through global routing).
# CTS_ARGS replaces the flags above, so they are repeated here
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -no_obstruction_aware
# the SRAM clock pins leave the tree before it is built and get an early branch after it
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RODNA_SDC = $(RODNA_ROOT)/constraints/rodna_dcd.sdc
export HOLD_SLACK_MARGIN = 0.05
# the SRAM clock pins lead the registers' mean by this much at the slow corner
export SRAM_CLOCK_LEAD = 0.525
