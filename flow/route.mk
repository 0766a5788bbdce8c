# global routing
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_report.tcl

# detailed routing
# A fixed seed lets a rerun route exactly as the run before it. The markers fell from 16,404 to 38
# in the first eight passes of run drt-2 and only to 19 in the next 56, so the router stops at 30
# and the ECO clears what is left.
export OR_SEED = 7
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = flow/detail_route_joins.tcl
