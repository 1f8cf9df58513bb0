# ==============================================================================
# eco.mk  Place-and-route session of the ECO stage
# ==============================================================================

ECO_ROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco_route.tcl
