# agc_top flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_DIR ?= $(PROJECT_ROOT)/build/macros

export DESIGN_NAME = agc_top
export PLATFORM = ihp-sg13g2

# Macros
TOP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Partition views
# CHAIN_VIEWS holds agc_chain_router.lef, 6_final.gds and agc_chain_{slow,fast,typ}.lib.
# It defaults to the partition's hand-off views, and can point at a folder of
# early views with the same names. The flow reads the router's view of the
# abstract, whose gate areas allow for the partition's own antenna ratios
# (scripts/antenna_lef.py).
CHAIN_VIEWS ?= $(PROJECT_ROOT)/build/agc_chain/results/ihp-sg13g2/agc_chain/base
export CHAIN_LEF = $(CHAIN_VIEWS)/agc_chain_router.lef
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lef/$(m).lef) $(CHAIN_LEF)
export ADDITIONAL_GDS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/gds/$(m).gds) $(CHAIN_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(TOP_SLOW_LIBS) $(CHAIN_VIEWS)/agc_chain_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
    $(CHAIN_VIEWS)/agc_chain_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
    $(CHAIN_VIEWS)/agc_chain_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis also reads the partition's SRAM views, because the reader parses
# the black box's wrappers and needs their macros as known cells. The
# partition's own Liberty stays out of LIB_FILES, since synthesis keeps
# agc_chain a black box.
CHAIN_MACRO_LIBS = $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(MACRO_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SLOW_LIBS) $(CHAIN_MACRO_LIBS)

# Synthesis
# The partitions are hardened blocks, so the top keeps agc_chain as a black
# box and counts only its own cells.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/agc_chain_pkg.sv \
           $(filter-out %/agc_chain_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = agc_chain
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/agc_top/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/agc_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# size_die.tcl sets a 5:1 die around the partition row from the partition
# view, and pins.tcl places the pins in place of a pad footprint.
TOP_FLOW := $(PROJECT_ROOT)/flow/agc_top
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/size_die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan
# The top's flops head the partition chains, chains 0 and 1 on sample_clk
# and chain 2 on ring_clk.
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export SCAN_CHAIN_CLOCKS = sample_clk sample_clk ring_clk
export SCAN_EXCLUDE = *stage1_q*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Macro placement, keep-outs and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export POST_RESIZE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Clock tree
# clock_trunks.tcl builds the balanced trunks to the partitions and hands the
# top's own nets to the tree builder. post_cts.tcl delays the top's tree by
# the insertion delay in the partition's slow view and repairs timing.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunks.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export CHAIN_SLOW_LIB = $(CHAIN_VIEWS)/agc_chain_slow.lib

# Routing and finishing
# The router repairs antennas from the partition's figures, at global route
# and after detailed route (5 rounds each, the flow's default).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Rerun a stage when its scripts or the partition views change
# The root Makefile keeps a content stamp of each stage's inputs.
FLOW_VARIANT ?= base
STAMP_DIR ?= $(PROJECT_ROOT)/build/agc_top/stamps
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
ifneq ($(wildcard $(STAMP_DIR)/views.sha),)
$(TOP_RESULTS)/1_synth.odb: $(STAMP_DIR)/views.sha
$(TOP_RESULTS)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(STAMP_DIR)/macro_place.sha
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(STAMP_DIR)/tapcell.sha
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(STAMP_DIR)/pdn.sha
$(TOP_RESULTS)/3_3_place_gp.odb: $(STAMP_DIR)/global_place.sha
$(TOP_RESULTS)/4_1_cts.odb: $(STAMP_DIR)/cts.sha
$(TOP_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/global_route.sha
endif
