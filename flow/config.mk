# ==============================================================================
# config.mk  Layout settings of pollack_cfr
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build

include $(PROJECT_ROOT)/tools/tools.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = pollack_cfr
export DESIGN_NICKNAME     = pollack_cfr
export PLATFORM            = ihp-sg13g2

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/pollack_cfr.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/pollack_cfr.v
export POST_SYNTH_TCL      = $(FLOW_DIR)/constraints_check.tcl
export FLOW_SDC            = $(SDC_FILE)

export OPENROAD_EXE        = $(PNR_EXE)
export NUM_CORES           = $(TOOL_THREADS)

# ------------------------------------------------------------------------------
# Libraries and macros
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Scan flops enter only by the swap after the floorplan, clock gates only
# where the RTL places them.
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                         sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                         sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline followed from the synthesized area (53% at 2:1) until the RTL was
# frozen, and is now fixed at the figures of that sizing.
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT_TARGET      = 2
export DIE_AREA                = 0 0 1942.92 971.46
export CORE_AREA               = 11.52 11.34 1931.04 960.12
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/layers.tcl
export REMOVE_ABC_BUFFERS      = 1

# Repair after global placement shares tie cells out by place, so the
# floorplan holds the synthesized cells alone, at the planned utilization.
export SKIP_REPAIR_TIE_FANOUT  = 1

# The macros and their keep-outs are placed by script. The stock macro
# placer then only draws halos round them, which stay off.
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO        = 0 0
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL             = $(FLOW_DIR)/rows.tcl
export PRE_PDN_TCL             = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/supply_check.tcl

export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY           = 0.65
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_report.tcl

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

# The fanout limit of 8 binds the tree as well, so no cluster of sinks is
# larger. The SRAM clocks are built early on purpose.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -sink_clustering_size 8
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/cts.tcl

# SRAM inputs need hold margin at the slow corner.
export HOLD_SLACK_MARGIN       = 0.1

# Decap cells placed before detailed routing break rule M1.b.
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2
