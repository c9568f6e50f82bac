# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The stage's later incremental routes stop on any overflow left (GRT-0116), so
# the first route must end clean. 30 rounds leave room over pass-4's 20, after
# which 36 edges at the pass-through pins remained.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# timing ECO on the routed database with extracted parasitics, before the fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 0.05
