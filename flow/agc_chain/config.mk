# agc_chain flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHAIN_FLOW := $(PROJECT_ROOT)/flow/agc_chain
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
MACRO_DIR ?= $(PROJECT_ROOT)/build/macros

export DESIGN_NAME = agc_chain
export PLATFORM = ihp-sg13g2

# Macros
CHAIN_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(CHAIN_MACROS),$(MACRO_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(CHAIN_MACROS),$(MACRO_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CHAIN_MACROS),$(MACRO_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CHAIN_MACROS),$(MACRO_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(CHAIN_MACROS),$(MACRO_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners and synthesis
include $(CHAIN_FLOW)/synth.mk

# Floorplan
# The core is sized in size_core.tcl from the synthesized netlist. The pins
# are placed by pins.tcl in place of a pad footprint, so the pad views stay out.
export PRE_FLOORPLAN_TCL = $(CHAIN_FLOW)/size_core.tcl
export CORE_HEIGHT = 1084.86
export TARGET_UTILIZATION = 52
export FOOTPRINT_TCL = $(CHAIN_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export SCAN_CHAINS = 6
export SCAN_CHAIN_CLOCKS = sample_clk sample_clk ring_clk sample_clk sample_clk ring_clk
export SCAN_EXCLUDE = *stage1_q*
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Macro placement, keep-outs and grid
export MACRO_PLACEMENT_TCL = $(CHAIN_FLOW)/macros.tcl
export HISTORY_ORIENT = MX
export LOWER_BANK_ORIENT = MX
export UPPER_BANK_ORIENT = R0
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(CHAIN_FLOW)/tapcell.tcl
export PDN_TCL = $(CHAIN_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export POST_RESIZE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Clock tree, routing and finishing
include $(CHAIN_FLOW)/layout.mk

# Rerun a stage when its scripts change
# The root Makefile keeps a content stamp of each stage's own scripts.
FLOW_VARIANT ?= base
STAMP_DIR ?= $(PROJECT_ROOT)/build/agc_chain/stamps
CHAIN_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
ifneq ($(wildcard $(STAMP_DIR)/synth.sha),)
$(CHAIN_RESULTS)/1_1_yosys_canonicalize.rtlil: $(STAMP_DIR)/synth.sha
$(CHAIN_RESULTS)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
$(CHAIN_RESULTS)/2_2_floorplan_macro.odb: $(STAMP_DIR)/macro_place.sha
$(CHAIN_RESULTS)/2_3_floorplan_tapcell.odb: $(STAMP_DIR)/tapcell.sha
$(CHAIN_RESULTS)/2_4_floorplan_pdn.odb: $(STAMP_DIR)/pdn.sha
$(CHAIN_RESULTS)/3_3_place_gp.odb: $(STAMP_DIR)/global_place.sha
$(CHAIN_RESULTS)/4_1_cts.odb: $(STAMP_DIR)/cts.sha
$(CHAIN_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/global_route.sha
endif
