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

# Release 1.2's tree drew 2.10 mW before its gates at every load, 0.78 mW of
# it in twenty x16 buffers (run r14). Buffers of x2 and x4 with an x8 root cut
# the clock group by about 0.8 mW at every load in the estimate after the
# tree, for about 0.3 ns more latency (specification Section 13).
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets \
                              -sink_clustering_size 8 \
                              -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_8
