# agc_top flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_DIR ?= $(PROJECT_ROOT)/build/macros

export DESIGN_NAME = agc_top
export PLATFORM = ihp-sg13g2

# Macros
TOP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MACROS),$(MACRO_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis also reads the partition's SRAM views, because the reader parses
# the black box's wrappers and needs their macros as known cells.
CHAIN_MACRO_LIBS = $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(MACRO_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES) $(CHAIN_MACRO_LIBS)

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
