# Routing settings of the layout flow

# global route and antennas
export PRE_GLOBAL_ROUTE_TCL = $(RCD_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCD_FLOW)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
