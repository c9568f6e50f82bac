# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Global routing of pass-3 fell to about 270 overflowing edges near one channel
# mouth and then oscillated, so it stops after 20 rounds and leaves the rest to
# the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
