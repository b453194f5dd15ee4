# ==============================================================================
# config.mk  ORFS settings of the wds block by stage
# ==============================================================================

WDS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WDS_FLOW  := $(WDS_ROOT)/flow
WDS_BUILD ?= $(WDS_ROOT)/build/flow
WDS_RTL   ?= $(WDS_ROOT)/rtl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = wds
export DESIGN_NICKNAME = wds
export VERILOG_FILES   = $(sort $(wildcard $(WDS_RTL)/*.sv))
export SDC_FILE        = $(WDS_ROOT)/constraints/func.sdc

# The flow unsets SDC_FILE after synthesis; the clock tree hook reads this one.
export WDS_SDC_FILE    = $(SDC_FILE)
export WDS_FLOW_DIR    = $(WDS_FLOW)

# The constraints leave the scan enable free for implementation (see there).
export WDS_SCAN_FREE   = 1

export NUM_CORES = 8
export OR_SEED   = 7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

WDS_MACROS = fakeregfile_128x64 fakeram_256x128

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(WDS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(WDS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis maps at the slow corner; repair sees both ends. The macros have a
# typical view only, which serves at both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC maps for the core_clk period, the first -period in the constraints.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

WDS_FLOORPLAN = $(WDS_BUILD)/floorplan

export DIE_AREA            = $(shell cat $(WDS_FLOORPLAN)/die_area.txt 2>/dev/null)
export CORE_AREA           = $(shell cat $(WDS_FLOORPLAN)/core_area.txt 2>/dev/null)
export PRE_FLOORPLAN_TCL   = $(WDS_FLOW)/hooks/pre_floorplan.tcl
export FOOTPRINT_TCL       = $(WDS_FLOORPLAN)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(WDS_FLOORPLAN)/macros.tcl
export PDN_TCL             = $(WDS_FLOORPLAN)/grid.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Repair keeps slew and load a fifth inside the Liberty limits: extracted slew
# came out up to 21% above the placement estimate in run 11 (0.386 ns against
# a limit of 0.32 ns, where repair had seen none over).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Each extractor reads the whole window ring, so both extractors must stay
# beside it in the corner. At a target of 0.55 placement spread the corner's
# excess into the south arm's first channel, lane 1's extractor with it, and
# the ring's wires overflowed the global route over the bank between (run
# 13). At 0.65 the extractors stay in the corner, which then holds 57% of its
# free area, and the global route has no overflow. Placement raises any
# target below about 0.55 itself, because it counts the pin-edge strips and
# the macros' halo rows as blocked.
export PLACE_DENSITY         = 0.65
export POST_GLOBAL_PLACE_TCL = $(WDS_FLOW)/hooks/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Levels are balanced across the clock gates, whose gated branches otherwise
# reach their registers earlier than the free ones: the offset loop's worst
# path in run 11 had 43 ps of skew between the free branch that launches it
# and the gated one that captures it. The flags repeat the stock ones, which
# CTS_ARGS replaces.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL            = $(WDS_FLOW)/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(WDS_FLOW)/hooks/post_cts.tcl
# Routed parasitics left setup 15 ps worse than the global route's estimate
# (runs 07 to 09), so repair aims past zero by more than that. Hold at FF read
# 8 ps better on the estimate than after extraction in runs 17 and 18, and the
# ECO repairs hold on extracted parasitics, so 10 ps serves here. The 20 ps
# of runs 11 to 17 cost about 3,100 more hold cells (run 18).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 25

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(WDS_FLOW)/hooks/pre_final_report.tcl
