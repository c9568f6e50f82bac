# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The stage's later incremental routes stop on any overflow left (GRT-0116), so
# the first route must end clean. Pass-4 needed 20 rounds and pass-10 14; the
# first full run of pass-11 still had 914 edges after 30, falling by about a
# tenth every five rounds, so 50 leave room.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose
# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# the timing ECO's rounds run in sessions of their own (flow/Makefile); the
# fill step has no hook
export ECO_HOLD_MARGIN = 0.05
# Setup is repaired to this margin, and a round on a database with at least
# ECO_SETUP_TARGET of setup (and hold at ECO_HOLD_MARGIN) makes no edit. The
# specification asks for 1% of the period at the slow corner (0.073 ns), so
# that a run on another machine stays positive: release 1.0's rounds repaired
# to zero and ended at +0.086 ns, where a run of the same commit on a second
# machine ended at +0.016 ns. The ECO's extraction read within 2 ps of
# sign-off's on release 1.0 (the project's correlation check).
export ECO_SETUP_MARGIN = 0.08
export ECO_SETUP_TARGET = 0.075
