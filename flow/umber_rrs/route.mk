# clock tree and repair, with the SRAM clock pins hung on the register tree
export PRE_CTS_TCL = $(UMBER_FLOW)/umber_rrs/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UMBER_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# global routing, with the band's layers adjusted in its hook
export PRE_GLOBAL_ROUTE_TCL = $(UMBER_FLOW)/umber_rrs/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# repair with global-route parasitics
export SKIP_INCREMENTAL_REPAIR = 0

# The route stops at this iteration if it has not converged, and the ECO
# stage's first round routes the nets of what is left again. Run r7's routes
# stood at two violations from their twelfth iteration to their 25th, about
# 1.5 minutes each, and the ECO round's route cleared both.
export DETAILED_ROUTE_END_ITERATION = 12

# reports
export PRE_FINAL_REPORT_TCL = $(UMBER_FLOW)/scripts/layer_rc.tcl

# the slice's own layout goes into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
