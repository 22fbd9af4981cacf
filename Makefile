# Didcot-AGC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
NUM_CORES ?= 8
export TMPDIR ?= /tmp

CHAIN_WORK := $(BUILD)/agc_chain
CHAIN_RESULTS := $(CHAIN_WORK)/results/ihp-sg13g2/agc_chain/base
CHAIN_STAMPS := $(CHAIN_WORK)/stamps
TOP_WORK := $(BUILD)/agc_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/agc_top/base

ORFS_CHAIN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ROOT)/flow/agc_chain/config.mk WORK_HOME=$(CHAIN_WORK) \
    STAMP_DIR=$(CHAIN_STAMPS) NUM_CORES=$(NUM_CORES)
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ROOT)/flow/agc_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all macros chain-synth chain-floorplan chain-place chain-gp top-synth stamps \
        chain-cts chain-grt chain-route chain-final \
        check-withdrawn test-withdrawn check-floorplan test-check-floorplan \
        chain-report ci-flow early-chain early-top clean-chain clean-top FORCE

all: chain-place top-synth

# Macro set

macros: $(BUILD)/macros/README

$(BUILD)/macros/README: scripts/make_macro_set.sh
	scripts/make_macro_set.sh $(BUILD)/macros

# Stage stamps
# Each ORFS stage also depends on a stamp of its own scripts, see
# flow/agc_chain/config.mk.

CHAIN_FLOW := flow/agc_chain
COMMON_FLOW := flow/common
STAGE_synth := $(CHAIN_FLOW)/synth.mk constraints/agc_chain.sdc
STAGE_floorplan := $(CHAIN_FLOW)/config.mk $(CHAIN_FLOW)/size_core.tcl $(CHAIN_FLOW)/pins.tcl $(CHAIN_FLOW)/geometry.tcl \
    $(COMMON_FLOW)/scan_replace.tcl $(COMMON_FLOW)/scan_util.tcl \
    $(COMMON_FLOW)/make_tracks.tcl $(COMMON_FLOW)/fastroute.tcl
STAGE_macro_place := $(CHAIN_FLOW)/macros.tcl $(CHAIN_FLOW)/geometry.tcl
STAGE_tapcell := $(CHAIN_FLOW)/tapcell.tcl $(CHAIN_FLOW)/geometry.tcl
STAGE_pdn := $(CHAIN_FLOW)/pdn.tcl
STAGE_global_place := $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_util.tcl \
    $(COMMON_FLOW)/connect_supplies.tcl
STAGE_cts := $(CHAIN_FLOW)/layout.mk $(CHAIN_FLOW)/post_cts.tcl $(CHAIN_FLOW)/slack.tcl
STAGE_global_route := $(CHAIN_FLOW)/global_route.tcl $(CHAIN_FLOW)/post_global_route.tcl
STAGES := synth floorplan macro_place tapcell pdn global_place cts global_route

stamps: $(foreach stage,$(STAGES),$(CHAIN_STAMPS)/$(stage).sha)

$(CHAIN_STAMPS)/%.sha: FORCE
	@scripts/update_stamp.sh $@ $(STAGE_$*)

# Partition flow

chain-synth: macros stamps
	$(ORFS_CHAIN) synth
	@grep -E "Chip area|cells$$" $(CHAIN_WORK)/reports/ihp-sg13g2/agc_chain/base/synth_stat.txt | tail -3

chain-floorplan: macros stamps
	$(ORFS_CHAIN) floorplan

chain-place: macros stamps
	$(ORFS_CHAIN) place_repair_timing

chain-gp: macros stamps
	$(ORFS_CHAIN) $(CHAIN_RESULTS)/3_3_place_gp.odb

chain-cts: macros stamps
	$(ORFS_CHAIN) cts
	@grep -E "^post_cts" $(CHAIN_WORK)/logs/ihp-sg13g2/agc_chain/base/4_1_cts.log

chain-grt: macros stamps
	$(ORFS_CHAIN) grt
	@grep -E "^global_route:|GRT-0096" $(CHAIN_WORK)/logs/ihp-sg13g2/agc_chain/base/5_1_grt.log

chain-route: macros stamps
	$(ORFS_CHAIN) route

chain-final: macros stamps
	$(ORFS_CHAIN) finish

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHAIN_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(BUILD)/macros/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(BUILD)/macros/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

chain-report: chain-place
	$(OPENROAD) -log $(CHAIN_WORK)/place_report.log $(CHAIN_FLOW)/report_place.tcl
	python3 scripts/layout_picture.py $(CHAIN_WORK)/place_report/placed.def \
	    $(CHAIN_WORK)/place_report/agc_chain_placed.png $(CHAIN_LEFS)

clean-chain:
	rm -rf $(CHAIN_WORK)

# Top synthesis

top-synth: macros
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	@grep -E "Chip area|cells$$" $(TOP_WORK)/reports/ihp-sg13g2/agc_top/base/synth_stat.txt | tail -3

clean-top:
	rm -rf $(TOP_WORK)

# Withdrawn macro

WITHDRAWN_FILES ?= $(wildcard $(CHAIN_RESULTS)/1_2_yosys.v $(CHAIN_RESULTS)/3_place.odb \
    $(CHAIN_RESULTS)/6_final.gds $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.gds)

check-withdrawn:
	scripts/check_withdrawn_macro.sh $(or $(WITHDRAWN_FILES),no-netlist-built-yet)
	scripts/check_withdrawn_macro.sh $(BUILD)/macros/lef/* $(BUILD)/macros/gds/*

test-withdrawn:
	@echo "test-withdrawn: a netlist naming the withdrawn macro must fail"
	@if scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v; then \
	    echo "test-withdrawn: FAIL, the check passed a bad netlist"; exit 1; \
	else echo "test-withdrawn: PASS, the check failed as it should"; fi

# Floorplan and scan check

CHECK_DB ?= $(CHAIN_RESULTS)/3_6_place_repair_timing.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG="$(CHAIN_FLOW)/config.mk $(CHAIN_FLOW)/synth.mk" \
	    $(OPENROAD) -log $(CHAIN_WORK)/check_floorplan.log scripts/check_floorplan.tcl

test-check-floorplan:
	@echo "test-check-floorplan: a config with a wrong bank orientation must fail"
	@if CHECK_DB=$(CHECK_DB) CHECK_CONFIG="$(CHAIN_FLOW)/config.mk $(CHAIN_FLOW)/synth.mk tests/cases/wrong_orientation.mk" \
	    $(OPENROAD) -log $(CHAIN_WORK)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	    echo "test-check-floorplan: FAIL, the check passed a bad config"; exit 1; \
	else echo "test-check-floorplan: PASS, the check failed as it should"; fi

# Continuous integration

ci-flow: chain-gp
	CI_GRID_DB=$(CHAIN_RESULTS)/2_floorplan.odb $(OPENROAD) -log $(CHAIN_WORK)/ci_grid.log scripts/ci_flow_check.tcl
	CI_DB=$(CHAIN_RESULTS)/3_3_place_gp.odb $(OPENROAD) -log $(CHAIN_WORK)/ci_flow.log scripts/ci_flow_check.tcl
	@if grep -E "STA-[0-9]+.*(not found|no .* match)" $(CHAIN_WORK)/ci_flow.log; then \
	    echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	CHECK_LEGAL=0 $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CHAIN_RESULTS)/3_3_place_gp.odb

# Early sign-off

early-chain: chain-place
	signoff run signoff/agc_chain.toml --early $(CHAIN_RESULTS)/3_6_place_repair_timing.odb --out $(BUILD)/signoff/agc_chain.early

early-top: top-synth
	signoff run signoff/agc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/agc_top.early

FORCE:

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh
