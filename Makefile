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

# Date the sources from the history
# A fresh checkout would otherwise look newer than every result in build/, and
# the flow's own date checks would rerun each stage.
RESTORED_MTIMES := $(shell python3 $(ROOT)/scripts/restore_mtimes.py)

.PHONY: all macros chain-synth chain-floorplan chain-place chain-gp top-synth stamps \
        chain-cts chain-grt chain-route chain-final chain-eco chain-views chain-records \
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
STAGE_tapcell := $(CHAIN_FLOW)/tapcell.tcl $(CHAIN_FLOW)/geometry.tcl $(COMMON_FLOW)/macro_diodes.tcl
STAGE_pdn := $(CHAIN_FLOW)/pdn.tcl
STAGE_global_place := $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_util.tcl \
    $(COMMON_FLOW)/connect_supplies.tcl
STAGE_cts := $(CHAIN_FLOW)/layout.mk $(CHAIN_FLOW)/post_cts.tcl $(CHAIN_FLOW)/slack.tcl
STAGE_global_route := $(CHAIN_FLOW)/global_route.tcl $(CHAIN_FLOW)/post_global_route.tcl $(COMMON_FLOW)/macro_diodes.tcl
STAGE_eco := $(COMMON_FLOW)/eco.tcl $(COMMON_FLOW)/fanout.tcl $(COMMON_FLOW)/macro_diodes.tcl $(COMMON_FLOW)/extract.tcl $(CHAIN_FLOW)/eco_design.tcl
STAGE_views := $(CHAIN_FLOW)/views.tcl $(COMMON_FLOW)/extract.tcl $(CHAIN_FLOW)/eco_design.tcl constraints/agc_chain.sdc \
    scripts/antenna_lef.py
STAGES := synth floorplan macro_place tapcell pdn global_place cts global_route eco views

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
	@grep -E "^global_route:" $(CHAIN_WORK)/logs/ihp-sg13g2/agc_chain/base/5_1_grt.log
	@grep -A9 "GRT-0096" $(CHAIN_WORK)/logs/ihp-sg13g2/agc_chain/base/5_1_grt.log | grep -E "^Total" | tail -1

chain-route: macros stamps
	$(ORFS_CHAIN) route

chain-final: macros stamps
	$(ORFS_CHAIN) finish

# ECO on the routed partition
# eco.tcl writes a patched database for the eco variant when something is
# left to fix, and the variant's final stage then runs on it. With nothing to
# fix the routed database is taken over unchanged, so that the eco variant is
# always the partition's final result.
CHAIN_ECO := $(CHAIN_WORK)/results/ihp-sg13g2/agc_chain/eco

chain-eco: $(CHAIN_ECO)/6_final.odb

CHAIN_ECO_VIEWS := $(CHAIN_WORK)/results/ihp-sg13g2/agc_chain/views

$(CHAIN_ECO)/6_final.odb: $(CHAIN_RESULTS)/6_final.odb $(CHAIN_STAMPS)/eco.sha
	rm -rf $(CHAIN_ECO) $(CHAIN_ECO_VIEWS)/eco_*
	database=$(CHAIN_RESULTS)/6_final.odb; \
	for round in func_1 func_2 func_3 shift_1; do \
	    for corner in slow typ fast; do \
	        ECO_DESIGN_TCL=$(CHAIN_FLOW)/eco_design.tcl CHAIN_RESULTS=$(CHAIN_RESULTS) VIEW_DB=$$database EXTRACT_DIR=$(CHAIN_ECO_VIEWS)/eco_$$round \
	            VIEW_CORNER=$$corner $(OPENROAD) -log $(CHAIN_WORK)/eco_extract.log $(COMMON_FLOW)/extract.tcl || exit 1; \
	    done; \
	    ECO_DESIGN_TCL=$(CHAIN_FLOW)/eco_design.tcl CHAIN_RESULTS=$(CHAIN_RESULTS) ECO_MODE=$${round%_*} ECO_ROUND=$$round VIEW_DB=$$database \
	        ECO_SPEF_DIR=$(CHAIN_ECO_VIEWS)/eco_$$round $(OPENROAD) -log $(CHAIN_WORK)/eco_$$round.log $(COMMON_FLOW)/eco.tcl || exit 1; \
	    if [ -f $(CHAIN_ECO)/6_1_fill.odb ]; then database=$(CHAIN_ECO)/6_1_fill.odb; fi; \
	done
	if [ ! -f $(CHAIN_ECO)/6_1_fill.odb ]; then \
	    mkdir -p $(CHAIN_ECO) && cp $(CHAIN_RESULTS)/6_final.odb $(CHAIN_ECO)/6_1_fill.odb && \
	    cp $(CHAIN_RESULTS)/6_final.sdc $(CHAIN_ECO)/6_1_fill.sdc; \
	fi
	$(ORFS_CHAIN) FLOW_VARIANT=eco do-6_report do-gds
	@grep -h "^eco.tcl" $(CHAIN_WORK)/eco_*_[0-9].log

$(CHAIN_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory chain-final

# Hand-off views for the top
# Each corner gets a session of its own, so that no corner's clock-to-output
# leaks into another corner's view. The views come from the eco variant.
chain-views: $(CHAIN_ECO)/agc_chain_fast.lib

$(CHAIN_ECO)/agc_chain_fast.lib: $(CHAIN_ECO)/6_final.odb $(CHAIN_STAMPS)/views.sha
	for corner in slow typ fast; do \
	    ECO_DESIGN_TCL=$(CHAIN_FLOW)/eco_design.tcl CHAIN_RESULTS=$(CHAIN_ECO) VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(CHAIN_WORK)/views_$$corner.log \
	        $(CHAIN_FLOW)/views.tcl || exit 1; \
	done
	openroad -python -exit scripts/antenna_lef.py $(CHAIN_ECO)/6_final.odb $(CHAIN_ECO)/agc_chain_abstract.lef \
	    $(CHAIN_ECO)/agc_chain.lef $(CHAIN_ECO)/agc_chain_router.lef
	@ls -l $(CHAIN_ECO)/agc_chain.lef $(CHAIN_ECO)/agc_chain_router.lef $(CHAIN_ECO)/agc_chain_*.lib $(CHAIN_ECO)/6_final.v

# Run record of the routed partition
CHAIN_RECORDS := $(BUILD)/chain_records

chain-records: chain-views
	mkdir -p $(CHAIN_RECORDS)
	for corner in slow fast; do \
	    ECO_DESIGN_TCL=$(CHAIN_FLOW)/eco_design.tcl CHAIN_RESULTS=$(CHAIN_ECO) VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(CHAIN_WORK)/report_final_$$corner.log \
	        $(CHAIN_FLOW)/report_final.tcl || exit 1; \
	done
	grep -c "violation type" $(CHAIN_WORK)/reports/ihp-sg13g2/agc_chain/base/5_route_drc.rpt \
	    > $(CHAIN_RECORDS)/route_drc_count.txt || true
	python3 scripts/layout_picture.py $(CHAIN_ECO)/6_final.def $(CHAIN_RECORDS)/agc_chain_final.png $(CHAIN_LEFS)
	python3 scripts/congestion_map.py $(CHAIN_ECO)/6_final.def $(CHAIN_RECORDS)/agc_chain_congestion.png 20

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

# Top layout
# TOP_CHAIN_VIEWS names the folder of partition views that the top reads.

.PHONY: top-stamps top-floorplan top-place top-cts top-route top-final flat-timing

TOP_FLOW := flow/agc_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CHAIN_VIEWS ?= $(CHAIN_ECO)
TOP_STAGE_views := $(TOP_CHAIN_VIEWS)/agc_chain_router.lef $(TOP_CHAIN_VIEWS)/agc_chain_slow.lib \
    $(TOP_CHAIN_VIEWS)/agc_chain_fast.lib
TOP_STAGE_floorplan := $(TOP_FLOW)/config.mk $(TOP_FLOW)/sizes.tcl $(TOP_FLOW)/size_die.tcl \
    $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/pins.tcl constraints/agc_top.sdc \
    $(COMMON_FLOW)/make_tracks.tcl $(COMMON_FLOW)/fastroute.tcl \
    $(COMMON_FLOW)/scan_replace.tcl $(COMMON_FLOW)/scan_util.tcl
TOP_STAGE_macro_place := $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/sizes.tcl
TOP_STAGE_tapcell := $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/sizes.tcl $(COMMON_FLOW)/macro_diodes.tcl
TOP_STAGE_pdn := $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/sizes.tcl
TOP_STAGE_global_place := $(TOP_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_util.tcl
TOP_STAGE_cts := $(TOP_FLOW)/clock_trunks.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/geometry.tcl
TOP_STAGE_global_route := $(TOP_FLOW)/global_route.tcl $(COMMON_FLOW)/macro_diodes.tcl
TOP_STAGES := views floorplan macro_place tapcell pdn global_place cts global_route eco
ORFS_TOP_LAYOUT = $(ORFS_TOP) CHAIN_VIEWS=$(abspath $(TOP_CHAIN_VIEWS)) STAMP_DIR=$(TOP_STAMPS)

top-stamps: $(foreach stage,$(TOP_STAGES),$(TOP_STAMPS)/$(stage).sha)

$(TOP_STAMPS)/%.sha: FORCE
	@scripts/update_stamp.sh $@ $(TOP_STAGE_$*)

top-floorplan: macros top-stamps
	$(ORFS_TOP_LAYOUT) floorplan

top-place: macros top-stamps
	$(ORFS_TOP_LAYOUT) place

top-cts: macros top-stamps
	$(ORFS_TOP_LAYOUT) cts

top-route: macros top-stamps
	$(ORFS_TOP_LAYOUT) route

top-final: macros top-stamps
	$(ORFS_TOP_LAYOUT) finish

# ECO on the routed top
# The same rounds as the partition's, with flow/common/eco.tcl and the top's
# settings. The eco variant is the top's final result.
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/agc_top/eco
TOP_ECO_VIEWS := $(TOP_WORK)/results/ihp-sg13g2/agc_top/views
TOP_STAGE_eco := $(COMMON_FLOW)/eco.tcl $(COMMON_FLOW)/fanout.tcl $(COMMON_FLOW)/macro_diodes.tcl $(COMMON_FLOW)/extract.tcl $(TOP_FLOW)/eco_design.tcl \
    scripts/antenna_joined.py scripts/antenna_lef.py $(TOP_CHAIN_VIEWS)/agc_chain.lef $(TOP_FLOW)/pin_diodes.tcl
.PHONY: top-eco

top-eco: $(TOP_ECO)/6_final.odb

$(TOP_ECO)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/eco.sha
	rm -rf $(TOP_ECO) $(TOP_ECO_VIEWS)/eco_*
	database=$(TOP_RESULTS)/6_final.odb; \
	for round in func_1 func_2 func_3 shift_1; do \
	    for corner in slow typ fast; do \
	        ECO_DESIGN_TCL=$(TOP_FLOW)/eco_design.tcl TOP_RESULTS=$(TOP_RESULTS) VIEW_DB=$$database EXTRACT_DIR=$(TOP_ECO_VIEWS)/eco_$$round \
	            VIEW_CORNER=$$corner $(OPENROAD) -log $(TOP_WORK)/eco_extract.log flow/common/extract.tcl || exit 1; \
	    done; \
	    ECO_DESIGN_TCL=$(TOP_FLOW)/eco_design.tcl TOP_RESULTS=$(TOP_RESULTS) ECO_MODE=$${round%_*} ECO_ROUND=$$round VIEW_DB=$$database \
	        ECO_SPEF_DIR=$(TOP_ECO_VIEWS)/eco_$$round $(OPENROAD) -log $(TOP_WORK)/eco_$$round.log flow/common/eco.tcl || exit 1; \
	    if [ -f $(TOP_ECO)/6_1_fill.odb ]; then database=$(TOP_ECO)/6_1_fill.odb; fi; \
	done
	if [ ! -f $(TOP_ECO)/6_1_fill.odb ]; then \
	    mkdir -p $(TOP_ECO) && cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/6_1_fill.odb && \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc; \
	fi
	PIN_DIODE_DB=$(TOP_ECO)/6_1_fill.odb $(OPENROAD) -log $(TOP_WORK)/eco_pin_diodes.log $(TOP_FLOW)/pin_diodes.tcl
	$(ORFS_TOP_LAYOUT) FLOW_VARIANT=eco do-6_report do-gds
	@grep -h "^eco.tcl" $(TOP_WORK)/eco_*_[0-9].log
	@grep -h "^pin_diodes.tcl" $(TOP_WORK)/eco_pin_diodes.log

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory top-final

TOP_FINAL := $(TOP_ECO)

# Equivalence of the top's surviving limit-compare mutant
# signoff's own proof of it ends at its CPU cap without a result. A stuck bit
# above the limit must fail the same proof.
.PHONY: check-mutant-equivalence test-mutant-equivalence

check-mutant-equivalence:
	tests/mutant_equivalence/run.sh 3

test-mutant-equivalence:
	@echo "test-mutant-equivalence: bit 16 stuck at 1 changes the compare and must fail"
	@mkdir -p $(BUILD)/tests
	@if tests/mutant_equivalence/run.sh 16 > $(BUILD)/tests/mutant_equivalence_bad.log 2>&1; then \
	    echo "test-mutant-equivalence: FAIL, the proof passed a compare that differs"; exit 1; \
	elif ! grep -q "the compares differ" $(BUILD)/tests/mutant_equivalence_bad.log; then \
	    echo "test-mutant-equivalence: FAIL, the proof failed for another reason"; exit 1; \
	else echo "test-mutant-equivalence: PASS, the proof found the difference"; fi

# Equivalence of the top's surviving registers without reset
# Survivors 29 and 108 of signoff's draw are equivalent with scan_mode low,
# as the interface holds it in functional use. With scan_mode free the same
# proofs must fail.
.PHONY: check-mutant-equivalence-29 check-mutant-equivalence-108
.PHONY: test-mutant-equivalence-29 test-mutant-equivalence-108

check-mutant-equivalence-29:
	tests/mutant_equivalence/sequential.sh 29

check-mutant-equivalence-108:
	tests/mutant_equivalence/sequential.sh 108

test-mutant-equivalence-29 test-mutant-equivalence-108: test-mutant-equivalence-%:
	@echo "test-mutant-equivalence-$*: with scan_mode free the mutant differs and the proof must fail"
	@mkdir -p $(BUILD)/tests
	@if tests/mutant_equivalence/sequential.sh $* scan > $(BUILD)/tests/mutant_equivalence_scan_$*.log 2>&1; then \
	    echo "test-mutant-equivalence-$*: FAIL, the proof passed with scan_mode free"; exit 1; \
	elif ! grep -q "the mutant differs" $(BUILD)/tests/mutant_equivalence_scan_$*.log; then \
	    echo "test-mutant-equivalence-$*: FAIL, the proof failed for another reason"; exit 1; \
	else echo "test-mutant-equivalence-$*: PASS, the proof found the difference"; fi

# Layout picture and routing usage map of the top's final database
TOP_RECORDS := $(BUILD)/top_records
TOP_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(BUILD)/macros/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(TOP_CHAIN_VIEWS)/agc_chain.lef
.PHONY: top-records

top-records: top-eco
	mkdir -p $(TOP_RECORDS)
	python3 scripts/layout_picture.py $(TOP_FINAL)/6_final.def $(TOP_RECORDS)/agc_top_final.png $(TOP_LEFS)
	python3 scripts/congestion_map.py $(TOP_FINAL)/6_final.def $(TOP_RECORDS)/agc_top_congestion.png 20
	python3 scripts/floorplan_picture.py $(TOP_FINAL)/6_final.def $(CHAIN_ECO)/6_final.def \
	    $(TOP_RECORDS)/agc_top_floorplan.png $(BUILD)/macros/lef/*.lef $(TOP_CHAIN_VIEWS)/agc_chain.lef
	FLOORPLAN_MARK=sg13g2_antennanp python3 scripts/floorplan_picture.py $(TOP_FINAL)/6_final.def $(CHAIN_ECO)/6_final.def \
	    $(TOP_RECORDS)/agc_top_antenna_cells.png $(BUILD)/macros/lef/*.lef $(TOP_CHAIN_VIEWS)/agc_chain.lef

# Flat timing across both levels
# It reads the netlists and parasitics of both levels' signoff runs.
.PHONY: test-flat-timing
flat-timing:
	mkdir -p $(TOP_WORK)
	sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(TOP_WORK)/flat_timing.log

test-flat-timing:
	@echo "test-flat-timing: a top folder without parasitics must fail"
	@mkdir -p $(BUILD)/tests/flat_timing/top/layout $(BUILD)/tests/flat_timing/top/parasitics \
	    $(BUILD)/tests/flat_timing/chain/layout
	@touch $(BUILD)/tests/flat_timing/top/layout/final.v $(BUILD)/tests/flat_timing/chain/layout/final.v
	@if FLAT_TOP_DIR=$(BUILD)/tests/flat_timing/top FLAT_CHAIN_DIR=$(BUILD)/tests/flat_timing/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_timing/out \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_timing/check.log 2>&1; then \
	    echo "test-flat-timing: FAIL, the script passed without parasitics"; exit 1; \
	elif ! grep -q "top_slow_spef .* is missing" $(BUILD)/tests/flat_timing/check.log; then \
	    echo "test-flat-timing: FAIL, the script failed for another reason"; exit 1; \
	else echo "test-flat-timing: PASS, the script failed on the missing parasitics"; fi

.PHONY: test-flat-annotation
test-flat-annotation: macros
	@echo "test-flat-annotation: a SPEF without one loaded net must fail, whole SPEFs must pass"
	@rm -rf $(BUILD)/tests/flat_annotation
	@mkdir -p $(BUILD)/tests/flat_annotation
	@cp -r tests/cases/flat_timing/top $(BUILD)/tests/flat_annotation/top_missing_net
	@sed -i '/^\*D_NET \*4 /,/^\*END/d' $(BUILD)/tests/flat_annotation/top_missing_net/parasitics/fast_1p32V_m40C.spef
	@FLAT_TOP_DIR=tests/cases/flat_timing/top FLAT_CHAIN_DIR=tests/cases/flat_timing/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_annotation/good \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_annotation/good.log 2>&1 || true
	@if ! grep -q "func fast annotation, .* 0 loaded), 0 partly annotated" $(BUILD)/tests/flat_annotation/good.log; then \
	    echo "test-flat-annotation: FAIL, the whole SPEFs did not pass the annotation check"; exit 1; \
	elif grep -q "^Warning 101:" $(BUILD)/tests/flat_annotation/good.log; then \
	    echo "test-flat-annotation: FAIL, the open clkload outputs still raise Warning 101"; exit 1; fi
	@if FLAT_TOP_DIR=$(BUILD)/tests/flat_annotation/top_missing_net FLAT_CHAIN_DIR=tests/cases/flat_timing/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_annotation/bad \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_annotation/bad.log 2>&1; then \
	    echo "test-flat-annotation: FAIL, the script passed a SPEF without a loaded net"; exit 1; \
	elif ! grep -q "FAIL func fast: 1 drivers of loaded nets have no parasitics, first u_chain1/output1/X" \
	    $(BUILD)/tests/flat_annotation/bad.log; then \
	    echo "test-flat-annotation: FAIL, the script failed for another reason"; exit 1; \
	else echo "test-flat-annotation: PASS, the script failed on the missing net at the fast corner"; fi

.PHONY: test-flat-slack
test-flat-slack: macros
	@echo "test-flat-slack: a late partition clock and a slow output must fail, the good case must pass"
	@rm -rf $(BUILD)/tests/flat_slack
	@mkdir -p $(BUILD)/tests/flat_slack
	@cp -r tests/cases/flat_timing/slack/top $(BUILD)/tests/flat_slack/top_late_clock
	@sed -i 's/sg13g2_buf_2 clkbuf_chain1 /sg13g2_dlygate4sd3_1 clkbuf_chain1 /' \
	    $(BUILD)/tests/flat_slack/top_late_clock/layout/final.v
	@sed -i '/^\*D_NET \*28 /,/^\*END/s/^2 \*28:1 0.002$$/2 *28:1 0.040/' \
	    $(BUILD)/tests/flat_slack/top_late_clock/parasitics/*.spef
	@cp -r tests/cases/flat_timing/slack/top $(BUILD)/tests/flat_slack/top_slow_output
	@sed -i '/^\*D_NET \*19 /,/^\*END/s/^2 \*19:1 0.002$$/2 *19:1 0.800/' \
	    $(BUILD)/tests/flat_slack/top_slow_output/parasitics/*.spef
	@echo "test-flat-slack: good case"
	@if ! FLAT_TOP_DIR=tests/cases/flat_timing/slack/top FLAT_CHAIN_DIR=tests/cases/flat_timing/slack/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_slack/good \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_slack/good.log 2>&1; then \
	    echo "test-flat-slack: FAIL, the good case failed (see $(BUILD)/tests/flat_slack/good.log)"; exit 1; \
	elif [ $$(grep -c "WNS +[0-9.]* ns, limit 0, met" $(BUILD)/tests/flat_slack/good.log) -ne 32 ]; then \
	    echo "test-flat-slack: FAIL, the good case did not judge 32 figures as met"; exit 1; \
	elif [ $$(grep -c "port reference \(dec\|ring\)_reg/CLK" $(BUILD)/tests/flat_slack/good.log) -ne 8 ]; then \
	    echo "test-flat-slack: FAIL, a port reference is not the top register that sign-off takes"; exit 1; fi
	@echo "test-flat-slack: u_chain1 clock behind a delay cell"
	@if FLAT_TOP_DIR=$(BUILD)/tests/flat_slack/top_late_clock FLAT_CHAIN_DIR=tests/cases/flat_timing/slack/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_slack/late_clock \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_slack/late_clock.log 2>&1; then \
	    echo "test-flat-slack: FAIL, the script passed a hold miss into u_chain1"; exit 1; \
	elif ! grep -q "FAIL func fast hold register to register path u_chain0/sample_reg/Q to u_chain1/sample_reg/SCD" \
	    $(BUILD)/tests/flat_slack/late_clock.log || \
	    ! grep -q "FAIL shift fast hold register to register path u_chain0/sample_reg/Q to u_chain1/sample_reg/SCD" \
	    $(BUILD)/tests/flat_slack/late_clock.log; then \
	    echo "test-flat-slack: FAIL, the late clock failed for another reason"; exit 1; fi
	@echo "test-flat-slack: chz0_valid with a heavy net"
	@if FLAT_TOP_DIR=$(BUILD)/tests/flat_slack/top_slow_output FLAT_CHAIN_DIR=tests/cases/flat_timing/slack/chain \
	    FLAT_OUT=$(BUILD)/tests/flat_slack/slow_output \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_slack/slow_output.log 2>&1; then \
	    echo "test-flat-slack: FAIL, the script passed chz0_valid past its budget"; exit 1; \
	elif ! grep -q "FAIL func slow setup output port path u_chain3/sample_reg/Q to chz0_valid" \
	    $(BUILD)/tests/flat_slack/slow_output.log; then \
	    echo "test-flat-slack: FAIL, the slow output failed for another reason"; exit 1; \
	elif grep -q "FAIL shift\|FAIL func fast\|register to register path" $(BUILD)/tests/flat_slack/slow_output.log; then \
	    echo "test-flat-slack: FAIL, the slow output failed beyond the func budget at the slow corner"; exit 1; \
	else echo "test-flat-slack: PASS, the script failed on the hold miss into u_chain1 and on chz0_valid"; fi

.PHONY: test-merge-spef
test-merge-spef:
	@echo "test-merge-spef: a partition port without a net must fail, a whole pair must join"
	@mkdir -p $(BUILD)/tests/merge_spef
	@python3 scripts/merge_spef.py tests/cases/spef/top.spef tests/cases/spef/part.spef \
	    $(BUILD)/tests/merge_spef/good.spef u0 > $(BUILD)/tests/merge_spef/good.log 2>&1 \
	    || { echo "test-merge-spef: FAIL, the whole pair did not merge"; exit 1; }
	@grep -q "joined 2 nets across 2 partition pins" $(BUILD)/tests/merge_spef/good.log \
	    || { echo "test-merge-spef: FAIL, the whole pair did not join both nets"; exit 1; }
	@if python3 scripts/merge_spef.py tests/cases/spef/top.spef tests/cases/spef/part_missing_net.spef \
	    $(BUILD)/tests/merge_spef/bad.spef u0 > $(BUILD)/tests/merge_spef/bad.log 2>&1; then \
	    echo "test-merge-spef: FAIL, the script passed a port without a net"; exit 1; \
	elif ! grep -q "have no partition net" $(BUILD)/tests/merge_spef/bad.log; then \
	    echo "test-merge-spef: FAIL, the script failed for another reason"; exit 1; \
	else echo "test-merge-spef: PASS, the pair joined and the port without a net failed"; fi

clean-top:
	rm -rf $(TOP_WORK)

# Outline of the top
# Partition row and order, channels of at most 40 um, the 5:1 die, the event
# log in the west region and the top's straps on TopMetal2.
.PHONY: check-outline test-check-outline
OUTLINE_DB ?= $(TOP_FINAL)/6_final.odb

check-outline:
	OUTLINE_DB=$(OUTLINE_DB) $(OPENROAD) -log $(TOP_WORK)/check_outline.log scripts/check_outline.tcl

test-check-outline:
	@echo "test-check-outline: a top with u_chain1 moved 10 um east must fail"
	@mkdir -p $(BUILD)/tests/outline
	OUTLINE_SOURCE_DB=$(OUTLINE_DB) OUTLINE_BAD_DB=$(BUILD)/tests/outline/bad.odb \
	    $(OPENROAD) -log $(BUILD)/tests/outline/move.log tests/cases/move_partition.tcl
	@if OUTLINE_DB=$(BUILD)/tests/outline/bad.odb $(OPENROAD) -log $(BUILD)/tests/outline/check.log \
	    scripts/check_outline.tcl > /dev/null; then \
	    echo "test-check-outline: FAIL, the check passed a bad outline"; exit 1; \
	elif ! grep -q "channel west of u_chain1 is 48.40 um" $(BUILD)/tests/outline/check.log; then \
	    echo "test-check-outline: FAIL, the check failed for another reason"; exit 1; \
	else echo "test-check-outline: PASS, the check failed on the channel"; fi

# Antenna cells of the top
# Release 1.3 allows at most 790, against 1,587 in release 1.2.
.PHONY: check-antenna-cells test-antenna-cells
ANTENNA_CELL_LIMIT ?= 790
ANTENNA_BAD_DB ?=

check-antenna-cells:
	ANTENNA_CELL_LIMIT=$(ANTENNA_CELL_LIMIT) openroad -python -exit scripts/outline_figures.py \
	    $(CHAIN_ECO)/6_final.odb $(OUTLINE_DB) 2>&1 | tee $(TOP_WORK)/antenna_cells.log | grep "^outline_figures"

test-antenna-cells:
	@echo "test-antenna-cells: release 1.2's top (1,587 antenna cells, ANTENNA_BAD_DB) must fail"
	@mkdir -p $(BUILD)/tests/antenna_cells
	@if ANTENNA_CELL_LIMIT=$(ANTENNA_CELL_LIMIT) openroad -python -exit scripts/outline_figures.py \
	    $(CHAIN_ECO)/6_final.odb $(or $(ANTENNA_BAD_DB),no-database-given) > $(BUILD)/tests/antenna_cells/check.log 2>&1; then \
	    echo "test-antenna-cells: FAIL, the check passed a top over the limit"; exit 1; \
	elif ! grep -q "FAIL agc_top has 1587 antenna cells, over the limit of 790" $(BUILD)/tests/antenna_cells/check.log; then \
	    echo "test-antenna-cells: FAIL, the check failed for another reason"; tail -3 $(BUILD)/tests/antenna_cells/check.log; exit 1; \
	else echo "test-antenna-cells: PASS, the check failed on the antenna cells"; fi

# Joined antenna ratios at the partition edges
# OpenROAD's checker reads the partition's figures only in part, so this
# works the joined ratio out from both levels' figures. The bad case is
# release 1.2's top with the partition-edge diodes left out.
.PHONY: check-antenna-joined test-antenna-joined
ANTENNA_JOINED_DB ?= $(TOP_FINAL)/6_final.odb

check-antenna-joined:
	openroad -python -exit scripts/antenna_joined.py $(ANTENNA_JOINED_DB) $(CHAIN_ECO)/agc_chain.lef 2>&1 \
	    | tee $(TOP_WORK)/antenna_joined.log | grep "^antenna_joined"

test-antenna-joined:
	@echo "test-antenna-joined: release 1.2's top without its partition-edge diodes (ANTENNA_BAD_DB) must fail"
	@mkdir -p $(BUILD)/tests/antenna_joined
	@if ANTENNA_IGNORE='partition_antenna_*' openroad -python -exit scripts/antenna_joined.py \
	    $(or $(ANTENNA_BAD_DB),no-database-given) $(CHAIN_ECO)/agc_chain.lef > $(BUILD)/tests/antenna_joined/check.log 2>&1; then \
	    echo "test-antenna-joined: FAIL, the check passed a top without diodes"; exit 1; \
	elif ! grep -q "over the limit: net7573 u_chain0/scan_in\[1\] Metal3 280.0 against 200" $(BUILD)/tests/antenna_joined/check.log; then \
	    echo "test-antenna-joined: FAIL, the check failed for another reason"; tail -3 $(BUILD)/tests/antenna_joined/check.log; exit 1; \
	else echo "test-antenna-joined: PASS, the check failed on the joined ratios"; fi

# Stricter antenna reading
# The kit's antenna deck counts a driver or diode anywhere on a net; this copy
# counts it at a metal only once that metal joins it to the gate, and reads the
# SRAMs' and the partitions' own metal from the GDS. A gate may stand up to the
# reading's tolerance of 220 against the limit of 200. The top's reading holds
# the partitions' layout. About half an hour at the top.
.PHONY: check-antenna-strict check-antenna-strict-chain check-antenna-strict-top test-antenna-strict
STRICT_THREADS ?= 4

check-antenna-strict: check-antenna-strict-chain check-antenna-strict-top

check-antenna-strict-chain:
	scripts/antenna_strict.sh $(CHAIN_ECO)/6_final.gds agc_chain $(CHAIN_WORK)/antenna_strict $(STRICT_THREADS)

check-antenna-strict-top:
	scripts/antenna_strict.sh $(TOP_FINAL)/6_final.gds agc_top $(TOP_WORK)/antenna_strict $(STRICT_THREADS)

test-antenna-strict:
	@echo "test-antenna-strict: an inverter with 80.6 um2 of Metal2 on its input and no diode must fail"
	@mkdir -p $(BUILD)/tests/antenna_strict
	@$(PYTHON_EXE) tests/antenna_strict/make_case.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(BUILD)/tests/antenna_strict/case.gds
	@if scripts/antenna_strict.sh $(BUILD)/tests/antenna_strict/case.gds strict_case $(BUILD)/tests/antenna_strict/out 2 \
	    > $(BUILD)/tests/antenna_strict/check.log 2>&1; then \
	    echo "test-antenna-strict: FAIL, the reading passed the bad case"; exit 1; \
	elif ! grep -q "ratio 333.87 up to Metal2 over the tolerance" $(BUILD)/tests/antenna_strict/check.log; then \
	    echo "test-antenna-strict: FAIL, the reading failed for another reason"; tail -3 $(BUILD)/tests/antenna_strict/check.log; exit 1; \
	else echo "test-antenna-strict: PASS, the reading failed on the gate at 333.87"; fi

# Withdrawn macro

WITHDRAWN_FILES ?= $(wildcard $(CHAIN_RESULTS)/1_2_yosys.v $(CHAIN_RESULTS)/3_place.odb \
    $(CHAIN_RESULTS)/6_final.gds $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.gds)

check-withdrawn:
	scripts/check_withdrawn_macro.sh $(or $(WITHDRAWN_FILES),no-netlist-built-yet)
	scripts/check_withdrawn_macro.sh $(BUILD)/macros/lef/* $(BUILD)/macros/gds/*

test-withdrawn:
	@echo "test-withdrawn: a netlist naming the withdrawn macro must fail"
	@if scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v > $(BUILD)/test_withdrawn.log 2>&1; then \
	    echo "test-withdrawn: FAIL, the check passed a bad netlist"; exit 1; \
	elif ! grep -q "names RM_IHPSG13_2P_1024x32_c2_bm_bist" $(BUILD)/test_withdrawn.log; then \
	    echo "test-withdrawn: FAIL, the check failed for another reason"; exit 1; \
	else echo "test-withdrawn: PASS, the check failed on the withdrawn name"; fi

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
	elif ! grep -q "the settings say MX" $(CHAIN_WORK)/check_floorplan_bad.log; then \
	    echo "test-check-floorplan: FAIL, the check failed for another reason"; exit 1; \
	else echo "test-check-floorplan: PASS, the check failed on the bank orientation"; fi

# Hand-off views
include flow/handoff/views.mk

# Coordinator test
# A busy linked chain can't be reached at the top's ports, so this test drives
# the coordinator's status slots directly. The release 1.1 coordinator, kept
# in tests/cases, strobes in consecutive cycles and must fail it.
.PHONY: check-coordinator test-coordinator
check-coordinator:
	sh tests/coordinator/run.sh

test-coordinator:
	@echo "test-coordinator: the release 1.1 coordinator must fail"
	@mkdir -p $(BUILD)/tests/coordinator_1_1/rtl
	@cp rtl/agc_chain_pkg.sv $(BUILD)/tests/coordinator_1_1/rtl/agc_chain_pkg.sv
	@cp tests/cases/agc_coordinator_1_1.sv $(BUILD)/tests/coordinator_1_1/rtl/agc_coordinator.sv
	@if COORDINATOR_RTL=$(BUILD)/tests/coordinator_1_1/rtl COORDINATOR_WORK=$(BUILD)/tests/coordinator_1_1 \
	    sh tests/coordinator/run.sh > $(BUILD)/tests/coordinator_1_1/check.log 2>&1; then \
	    echo "test-coordinator: FAIL, the release 1.1 coordinator passed"; exit 1; \
	elif ! grep -q "^coordinator: FAIL.*rf_strobe high in consecutive cycles" $(BUILD)/tests/coordinator_1_1/check.log; then \
	    echo "test-coordinator: FAIL, the test failed for another reason"; tail -5 $(BUILD)/tests/coordinator_1_1/check.log; exit 1; \
	else echo "test-coordinator: PASS, the release 1.1 coordinator fails"; fi

# Full build and sign-off of both levels
# Rebuilds each level to GDS, runs signoff on the partition and the top, and
# then the project's own checks. Not for CI, which stays within 20 minutes.
.PHONY: signoff
RELEASE ?= 0
signoff:
	RELEASE=$(RELEASE) NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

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

# Gate-level checks
# The partition's scan netlist is written from its latest placed database
# until the final netlist exists. Give SCAN_TOP_NETLIST to shift the top's
# chains through the partitions too.
.PHONY: check-scan test-scan check-reset-x test-reset-x check-withdrawn-final test-withdrawn-final

SCAN_NETLIST ?= $(firstword $(wildcard $(CHAIN_RESULTS)/3_6_place_repair_timing.odb) $(CHAIN_RESULTS)/3_place.odb)
SCAN_TOP_NETLIST ?=

check-scan:
	tests/scan_shift/run.sh chain $(SCAN_NETLIST)
	$(if $(SCAN_TOP_NETLIST),tests/scan_shift/run.sh top $(SCAN_TOP_NETLIST) $(SCAN_NETLIST))

test-scan:
	@echo "test-scan: a chain with a flop out of shift must fail"
	@if SCAN_WORK=$(BUILD)/tests/scan_shift/bad_case tests/scan_shift/run.sh chain tests/cases/scan_enable_open.v; then \
	    echo "test-scan: FAIL, the check passed a broken chain"; exit 1; \
	else echo "test-scan: PASS, the check failed as it should"; fi

check-reset-x:
	CHAIN_NETLIST=$(CHAIN_RESULTS)/1_2_yosys.v tests/reset_x/run.sh chain
	CHAIN_NETLIST=$(CHAIN_RESULTS)/1_2_yosys.v TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v tests/reset_x/run.sh top

test-reset-x:
	@echo "test-reset-x: a valid output from an unreset flop must fail"
	@if CHAIN_NETLIST=tests/cases/reset_x_unreset_flop.v RESET_X_WORK=$(BUILD)/tests/reset_x/bad_case \
	    tests/reset_x/run.sh chain; then \
	    echo "test-reset-x: FAIL, the check passed an unreset output"; exit 1; \
	else echo "test-reset-x: PASS, the check failed as it should"; fi

WITHDRAWN_FINAL_FILES ?= $(CHAIN_RESULTS)/1_2_yosys.v $(CHAIN_ECO)/6_final.v $(CHAIN_ECO)/6_final.gds \
    $(TOP_RESULTS)/1_2_yosys.v $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.gds

check-withdrawn-final:
	scripts/check_withdrawn_macro.sh $(WITHDRAWN_FINAL_FILES)

test-withdrawn-final:
	@echo "test-withdrawn-final: a final netlist naming the withdrawn macro and a missing GDS must fail"
	@mkdir -p $(BUILD)/tests/withdrawn_final && rm -f $(BUILD)/tests/withdrawn_final/6_final.gds
	@if $(MAKE) --no-print-directory check-withdrawn-final WITHDRAWN_FINAL_FILES="tests/cases/withdrawn_macro.v \
	    $(BUILD)/tests/withdrawn_final/6_final.gds" 2>&1 | tee $(BUILD)/tests/withdrawn_final/check.log; then \
	    echo "test-withdrawn-final: FAIL, the check passed bad final views"; exit 1; fi
	@if grep -q "withdrawn_macro.v names" $(BUILD)/tests/withdrawn_final/check.log && \
	    grep -q "6_final.gds is missing" $(BUILD)/tests/withdrawn_final/check.log; then \
	    echo "test-withdrawn-final: PASS, the check failed on both files as it should"; \
	else echo "test-withdrawn-final: FAIL, the check failed for another reason"; exit 1; fi

.PHONY: step-latency test-step-latency
step-latency:
	tests/step_latency.sh

test-step-latency:
	@echo "test-step-latency: a bench with a chain and mode left unmeasured must fail"
	@mkdir -p $(BUILD)/tests/step_latency_bad
	@if STEP_LATENCY_WORK=$(BUILD)/tests/step_latency_bad STEP_LATENCY_BENCH=tests/cases/step_latency_short_bench.sh tests/step_latency.sh \
	    > $(BUILD)/tests/step_latency_bad/check.log 2>&1; then \
	    echo "test-step-latency: FAIL, the check passed a short bench"; exit 1; \
	elif ! grep -q "7 of 8 chain and mode figures measured" $(BUILD)/tests/step_latency_bad/check.log; then \
	    echo "test-step-latency: FAIL, the check failed for another reason"; cat $(BUILD)/tests/step_latency_bad/check.log; exit 1; \
	else echo "test-step-latency: PASS, the check failed as it should"; fi

.PHONY: test-delay-sweep
test-delay-sweep:
	@echo "test-delay-sweep: a bench that leaves one delay unchecked must fail"
	@mkdir -p $(BUILD)/tests/delay_sweep_bad
	@if DELAY_SWEEP_WORK=$(BUILD)/tests/delay_sweep_bad DELAY_SWEEP_BENCH=tests/cases/delay_sweep_short_bench.sh \
	    tests/delay_sweep.sh > $(BUILD)/tests/delay_sweep_bad/check.log 2>&1; then \
	    echo "test-delay-sweep: FAIL, the check passed a short sweep"; exit 1; \
	elif ! grep -q "960 of 961 delays checked" $(BUILD)/tests/delay_sweep_bad/check.log; then \
	    echo "test-delay-sweep: FAIL, the check failed for another reason"; cat $(BUILD)/tests/delay_sweep_bad/check.log; exit 1; \
	else echo "test-delay-sweep: PASS, the check failed as it should"; fi
