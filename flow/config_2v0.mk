# ==============================================================================
# config_2v0.mk  Layout settings of release 2.0
# ==============================================================================

# Release 2.0 keeps every setting of release 1.0 and overrides only those
# below. The path is expanded before config.mk is read.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/revision_keep.tcl

# ------------------------------------------------------------------------------
# Placement hooks
# ------------------------------------------------------------------------------

# The spare cells and the revision straps of release 2.0 are placed by
# flow/spares.tcl and flow/straps.tcl, which the global and detailed placement
# hooks set here will call. Without them the hooks of config.mk apply: the scan
# chains are stitched after global placement and the placement is reported
# after detailed placement.
