# Release 1.2 gain-port ECO
# The frozen design (release 1.1) stays as it is. The patch goes to a copy
# under build/eco1/src, which is synthesized through the frozen top script
# for the equivalence check, and the ECO itself is a script on release 1.1's
# final top database that writes the flow variant eco1.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_SYNTH_WORK := $(ECO1)/synth
ECO1_SYNTH := $(ECO1_SYNTH_WORK)/results/ihp-sg13g2/agc_top/base
ECO1_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/agc_top/eco1
ECO1_STAMPS := $(ECO1)/stamps
ECO1_RTL = $(ECO1_SRC)/rtl/agc_chain_pkg.sv \
    $(filter-out %/agc_chain_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

.PHONY: eco1-src eco1-synth eco1 eco1-records

# Apply the patch to a copy
eco1-src:
	@eco/make_copy.sh $(ECO1_SRC)

# Synthesize the patched RTL with the frozen top settings
eco1-synth: eco1-src macros
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/agc_top/config.mk \
	    WORK_HOME=$(ECO1_SYNTH_WORK) NUM_CORES=$(NUM_CORES) STAMP_DIR=$(ECO1_STAMPS)/synth \
	    TOP_RTL="$(ECO1_RTL)" $(ECO1_SYNTH)/1_2_yosys.v
	@grep -E "Chip area|cells$$" $(ECO1_SYNTH_WORK)/reports/ihp-sg13g2/agc_top/base/synth_stat.txt | tail -3

# Gate the registers on release 1.1's final database
# gain_port_eco.tcl adds and places the cells and writes the placed database
# with the list of touched nets, gain_port_route.tcl routes those nets alone in
# a session of their own with every other net held as it is (a net that only
# gains loads keeps its old wire and gets a branch), and gain_port_splice.tcl
# joins the new wires to the placed database (run eco-3). The new D nets of
# the rf_strobe and rf_atten[15] registers keep the old D nets' pin access
# (patterns of register names), where the router's own access met a held
# neighbour in run eco-3.
ECO1_KEEP_ACCESS := rf_strobe rf_atten..15
ECO1_STAGE := flow/agc_top/gain_port_eco.tcl $(TOP_FLOW)/eco_design.tcl flow/agc_top/gain_port_route.tcl \
    flow/agc_top/gain_port_splice.tcl $(COMMON_FLOW)/fastroute.tcl
$(ECO1_STAMPS)/eco.sha: FORCE
	@scripts/update_stamp.sh $@ $(ECO1_STAGE)

eco1: $(ECO1_RESULTS)/6_final.odb

$(ECO1_RESULTS)/6_final.odb: $(TOP_ECO)/6_final.odb $(ECO1_STAMPS)/eco.sha
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	ECO_HELD_ROUTE=1 ECO_KEEP_ACCESS="$(ECO1_KEEP_ACCESS)" ECO_DESIGN_TCL=$(TOP_FLOW)/eco_design.tcl ECO_START_DB=$(TOP_ECO)/6_final.odb \
	    ECO_RESULTS=$(ECO1_RESULTS) $(OPENROAD) -log $(ECO1)/gain_port_eco.log flow/agc_top/gain_port_eco.tcl
	ECO_BRANCHES=1 ECO_RESULTS=$(ECO1_RESULTS) ECO_LEFS="$(TOP_LEFS)" FASTROUTE_TCL=$(COMMON_FLOW)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(OPENROAD) -log $(ECO1)/gain_port_route.log flow/agc_top/gain_port_route.tcl
	ECO_RESULTS=$(ECO1_RESULTS) $(OPENROAD) -log $(ECO1)/gain_port_splice.log flow/agc_top/gain_port_splice.tcl
	cp $(TOP_ECO)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ORFS_TOP_LAYOUT) FLOW_VARIANT=eco1 do-6_report do-gds
	@grep -h "^gain_port_" $(ECO1)/gain_port_eco.log $(ECO1)/gain_port_route.log $(ECO1)/gain_port_splice.log

# Coordinator test on the patched copy
# A busy linked chain can't be reached at the top's ports, so this test drives
# the coordinator's status slots directly. The release 1.1 coordinator strobes
# in consecutive cycles and must fail it.
.PHONY: check-coordinator test-coordinator
check-coordinator: eco1-src
	cd $(ECO1_SRC) && sh tests/coordinator/run.sh

test-coordinator: eco1-src
	@echo "test-coordinator: the release 1.1 coordinator must fail"
	@mkdir -p $(BUILD)/tests/coordinator_1_1
	@if cd $(ECO1_SRC) && COORDINATOR_RTL=$(ROOT)/rtl COORDINATOR_WORK=$(BUILD)/tests/coordinator_1_1 \
	    sh tests/coordinator/run.sh > $(BUILD)/tests/coordinator_1_1/check.log 2>&1; then \
	    echo "test-coordinator: FAIL, the release 1.1 coordinator passed"; exit 1; \
	elif ! grep -q "^coordinator: FAIL.*rf_strobe high in consecutive cycles" $(BUILD)/tests/coordinator_1_1/check.log; then \
	    echo "test-coordinator: FAIL, the test failed for another reason"; tail -5 $(BUILD)/tests/coordinator_1_1/check.log; exit 1; \
	else echo "test-coordinator: PASS, the release 1.1 coordinator fails"; fi

# Measurements on the patched copy
.PHONY: eco1-delay-sweep eco1-step-latency eco1-views eco1-flat-timing
eco1-delay-sweep: eco1-src
	cd $(ECO1_SRC) && sh tests/delay_sweep.sh

eco1-step-latency: eco1-src
	cd $(ECO1_SRC) && sh tests/step_latency.sh

# Hand-off views of release 1.2
# The top's views come from the ECO database, the partition's are release 1.1's.
eco1-views: eco1
	$(MAKE) --no-print-directory views TOP_ECO=$(ECO1_RESULTS) HANDOFF=$(BUILD)/handoff_1.2 \
	    HANDOFF_WORK=$(BUILD)/handoff_1.2_work

# Flat timing of the ECO top with the partition
eco1-flat-timing:
	mkdir -p $(ECO1)
	FLAT_TOP_DIR=$(BUILD)/signoff/agc_top_eco1 FLAT_OUT=$(ECO1)/flat_timing \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(ECO1)/flat_timing.log

# Picture of the added cells and the gain-port paths of release 1.1 and 1.2
# The paths come from the signoff runs' exported netlists and parasitics, so
# both levels' signoff runs go first.
ECO1_RECORDS := $(ECO1)/records
eco1-records: eco1
	mkdir -p $(ECO1_RECORDS)
	python3 scripts/eco_picture.py $(ECO1_RESULTS)/6_final.def $(ECO1_RECORDS)/agc_top_eco1_cells.png eco1_ \
	    $(TOP_LEFS)
	python3 scripts/layout_picture.py $(ECO1_RESULTS)/6_final.def $(ECO1_RECORDS)/agc_top_eco1_final.png $(TOP_LEFS)
	for run in agc_top agc_top_eco1; do \
	    for corner in slow fast; do \
	        PATHS_DIR=$(BUILD)/signoff/$$run PATHS_CORNER=$$corner $(OPENROAD) scripts/gain_port_paths.tcl || exit 1; \
	    done; \
	done 2>&1 | grep "^gain_port_paths" | tee $(ECO1_RECORDS)/gain_port_paths.txt

# Held route of every touched net from scratch (run eco-2's try)
# The release flow's scripts with every touched net routed whole and no kept
# pin access. In run eco-2 the router left 8 Metal2 spacing markers here; the
# route then stopped on them. Since run eco-3 the route goes on to the splice,
# whose checker judges the joined database. Not part of the release flow.
ECO1_HELD ?= $(ECO1)/held_route
ECO1_HELD_ENV ?=
.PHONY: eco1-held-route eco1-branch-route
eco1-held-route: $(TOP_ECO)/6_final.odb
	rm -rf $(ECO1_HELD)
	mkdir -p $(ECO1_HELD)
	ECO_HELD_ROUTE=1 ECO_DESIGN_TCL=$(TOP_FLOW)/eco_design.tcl ECO_START_DB=$(TOP_ECO)/6_final.odb ECO_RESULTS=$(ECO1_HELD) \
	    $(OPENROAD) -log $(ECO1_HELD)/gain_port_eco.log flow/agc_top/gain_port_eco.tcl
	$(ECO1_HELD_ENV) ECO_RESULTS=$(ECO1_HELD) ECO_LEFS="$(TOP_LEFS)" FASTROUTE_TCL=$(COMMON_FLOW)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(OPENROAD) -log $(ECO1_HELD)/gain_port_route.log flow/agc_top/gain_port_route.tcl; status=$$?; \
	if grep -q "bbox" $(ECO1_HELD)/eco1_route_drc.rpt 2>/dev/null; then \
	    ECO_MARKERS=$(ECO1_HELD)/eco1_route_drc.rpt python3 scripts/eco_picture.py $(ECO1_HELD)/eco1_placed.def \
	        $(ECO1_HELD)/held_route_markers.png eco1_ $(TOP_LEFS); \
	fi; exit $$status
	ECO_RESULTS=$(ECO1_HELD) $(OPENROAD) -log $(ECO1_HELD)/gain_port_splice.log flow/agc_top/gain_port_splice.tcl

# The held route with branches and without the kept pin access (not part of
# the release flow)
eco1-branch-route:
	$(MAKE) --no-print-directory eco1-held-route ECO1_HELD=$(ECO1)/branch_route ECO1_HELD_ENV=ECO_BRANCHES=1
