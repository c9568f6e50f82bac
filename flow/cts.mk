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
# The tree builder's dummy loads (398 cells on release 1.0, a quarter of them
# sg13g2_buf_16) balance its own estimate of load and toggle every cycle; the
# balance after the tree (flow/clock_balance.tcl) does without them. Its
# latency balance stays: it builds the clock gates' and gaps' branches as a
# tree of their own, shallower than the registers' tree, and puts chains of
# sg13g2_buf_16 delay buffers ahead of them (up to twelve in a row), timed
# without the subtrees below the gates; flow/clock_balance.tcl takes out those
# buffers where every register below them comes out late. Without it
# (-no_insertion_delay) every sink hangs at the same depth, and the registers
# below gates and gap buffers came out up to 1.9 ns after the rest (a trial of
# the tree stage on pass-17's placement).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -no_obstruction_aware -dont_use_dummy_load
# the SRAM clock pins leave the tree before it is built and get an early branch after it
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RODNA_SDC = $(RODNA_ROOT)/constraints/rodna_dcd.sdc
export HOLD_SLACK_MARGIN = 0.05
# the SRAM clock pins lead the registers' mean by this much at the slow corner
# (the middle of the specification's 0.45 to 0.6 ns window), as the ECO
# measures them on the routed database
export SRAM_CLOCK_LEAD = 0.525
# The tree stage aims each kind of pin higher by what routing takes off it,
# read on pass-22 from the tree stage (placement parasitics) to sign-off's
# extraction: A_CLK lost 0.005 to 0.050 ns, 0.033 on average; A_BIST_CLK
# 0.008 to 0.140 ns, 0.069 on average, whose collar's sg13g2_slgcp_1 drives
# its routed output 0.03 to 0.045 ns slower on every pin. Four of those
# A_BIST_CLK pins (wc_c's and os's) lost 0.06 to 0.075 ns more on runs
# beside a macro's edge, which the branch now keeps 30 um off
# (flow/post_cts.tcl); without that excess the kind's mean is 0.049 ns, and
# the gate pins are aimed 0.045 ns higher.
export SRAM_CLOCK_ROUTE_LOSS = 0.033
export SRAM_GATE_ROUTE_LOSS = 0.045
