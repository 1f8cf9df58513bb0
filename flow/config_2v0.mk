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

# The scan chains are stitched after global placement and the placement is
# reported after detailed placement, as in config.mk. In between, the revision
# strap pairs are fixed after repair and the spare clusters are set for the
# detailed placement to legalize.
export POST_RESIZE_TCL      = $(FLOW_DIR)/straps.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The steps of cts.tcl, with the unclocked spare flops kept out of the SRAM
# clock taps' mean arrival
export POST_CTS_TCL         = $(FLOW_DIR)/cts_2v0.tcl
