# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_FLOW := $(ROOT)/flow/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
.PHONY: views test-views

views:
	mkdir -p $(HANDOFF)/agc_chain $(HANDOFF)/agc_top $(HANDOFF_WORK)/agc_chain $(HANDOFF_WORK)/agc_top

	@echo "views: copy and check the GDS of both levels"
	cp $(CHAIN_ECO)/6_final.gds $(HANDOFF)/agc_chain/agc_chain.gds
	cp $(TOP_ECO)/6_final.gds $(HANDOFF)/agc_top/agc_top.gds
	$(PYTHON_EXE) $(HANDOFF_FLOW)/check_gds.py $(HANDOFF)/agc_chain/agc_chain.gds agc_chain $(BUILD)/macros/gds/*.gds
	$(PYTHON_EXE) $(HANDOFF_FLOW)/check_gds.py $(HANDOFF)/agc_top/agc_top.gds agc_top $(BUILD)/macros/gds/*.gds

	@echo "views: write the netlists and abstracts"
	HANDOFF_DB=$(CHAIN_ECO)/6_final.odb HANDOFF_DIR=$(HANDOFF)/agc_chain \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_chain/netlist.log $(HANDOFF_FLOW)/netlist.tcl
	HANDOFF_DB=$(TOP_ECO)/6_final.odb HANDOFF_DIR=$(HANDOFF)/agc_top \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_top/netlist.log $(HANDOFF_FLOW)/netlist.tcl
	HANDOFF_DB=$(CHAIN_ECO)/6_final.odb HANDOFF_DIR=$(HANDOFF_WORK)/agc_chain \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_chain/abstract.log $(HANDOFF_FLOW)/abstract.tcl
	HANDOFF_DB=$(TOP_ECO)/6_final.odb HANDOFF_DIR=$(HANDOFF_WORK)/agc_top \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_top/abstract.log $(HANDOFF_FLOW)/abstract.tcl

	@echo "views: add the antenna figures to both abstracts"
	openroad -python -exit $(ROOT)/scripts/antenna_lef.py $(CHAIN_ECO)/6_final.odb $(HANDOFF_WORK)/agc_chain/agc_chain.lef \
	    $(HANDOFF)/agc_chain/agc_chain.lef
	openroad -python -exit $(ROOT)/scripts/antenna_lef.py $(TOP_ECO)/6_final.odb $(HANDOFF_WORK)/agc_top/agc_top.lef \
	    $(HANDOFF)/agc_top/agc_top.lef

	@echo "views: extract both levels at each corner"
	for corner in $(HANDOFF_CORNERS); do \
	    ECO_DESIGN_TCL=$(ROOT)/flow/agc_chain/eco_design.tcl CHAIN_RESULTS=$(CHAIN_ECO) EXTRACT_DIR=$(HANDOFF_WORK)/agc_chain VIEW_CORNER=$$corner \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_chain/extract_$$corner.log $(ROOT)/flow/common/extract.tcl || exit 1; \
	    ECO_DESIGN_TCL=$(ROOT)/flow/agc_top/eco_design.tcl VIEW_DB=$(TOP_ECO)/6_final.odb \
	        EXTRACT_DIR=$(HANDOFF_WORK)/agc_top VIEW_CORNER=$$corner \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_top/extract_$$corner.log $(ROOT)/flow/common/extract.tcl || exit 1; \
	    cp $(HANDOFF_WORK)/agc_chain/agc_chain_$$corner.spef $(HANDOFF)/agc_chain/ || exit 1; \
	    cp $(HANDOFF_WORK)/agc_top/agc_top_$$corner.spef $(HANDOFF)/agc_top/ || exit 1; \
	done

	@echo "views: copy the partition's Liberty and write the top's"
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(CHAIN_ECO)/agc_chain_$$corner.lib $(HANDOFF)/agc_chain/ || exit 1; \
	    ECO_DESIGN_TCL=$(ROOT)/flow/agc_top/eco_design.tcl VIEW_DB=$(TOP_ECO)/6_final.odb CHAIN_VIEWS=$(CHAIN_ECO) \
	        EXTRACT_DIR=$(HANDOFF_WORK)/agc_top VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/agc_top \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_top/liberty_$$corner.log $(HANDOFF_FLOW)/top_liberty.tcl || exit 1; \
	done

	@echo "views: write the constraints of each mode"
	for mode in $(HANDOFF_MODES); do \
	    ECO_DESIGN_TCL=$(ROOT)/flow/agc_chain/eco_design.tcl CHAIN_RESULTS=$(CHAIN_ECO) EXTRACT_DIR=$(HANDOFF_WORK)/agc_chain HANDOFF_EXTRACT=$(ROOT)/flow/common/extract.tcl \
	        HANDOFF_MODE=$$mode HANDOFF_SDC="$(ROOT)/constraints/agc_chain.sdc" HANDOFF_DIR=$(HANDOFF)/agc_chain \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_chain/sdc_$$mode.log $(HANDOFF_FLOW)/sdc.tcl || exit 1; \
	    ECO_DESIGN_TCL=$(ROOT)/flow/agc_top/eco_design.tcl VIEW_DB=$(TOP_ECO)/6_final.odb CHAIN_VIEWS=$(CHAIN_ECO) \
	        EXTRACT_DIR=$(HANDOFF_WORK)/agc_top HANDOFF_EXTRACT=$(ROOT)/flow/common/extract.tcl \
	        HANDOFF_MODE=$$mode HANDOFF_SDC="$(ROOT)/constraints/agc_top.sdc $(ROOT)/constraints/agc_top_views.sdc" \
	        HANDOFF_DIR=$(HANDOFF)/agc_top \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/agc_top/sdc_$$mode.log $(HANDOFF_FLOW)/sdc.tcl || exit 1; \
	done

	scripts/check_views.sh $(HANDOFF)
	@ls -l $(HANDOFF)/agc_chain $(HANDOFF)/agc_top

# Check of a hand-off folder with one view empty
# The folder is made of placeholder files, so the test needs no database.
test-views:
	@echo "test-views: a hand-off folder with an empty top Liberty must fail"
	@rm -rf $(HANDOFF_WORK)/test_views && mkdir -p $(HANDOFF_WORK)/test_views/agc_chain $(HANDOFF_WORK)/test_views/agc_top
	@for level in agc_chain agc_top; do \
	    for view in $$level.gds $$level.v $${level}_pg.v $$level.lef $${level}_func.sdc $${level}_shift.sdc \
	        $(foreach corner,$(HANDOFF_CORNERS),$${level}_$(corner).lib $${level}_$(corner).spef); do \
	        echo placeholder > $(HANDOFF_WORK)/test_views/$$level/$$view; \
	    done; \
	done
	@: > $(HANDOFF_WORK)/test_views/agc_top/agc_top_typ.lib
	@if scripts/check_views.sh $(HANDOFF_WORK)/test_views > $(HANDOFF_WORK)/test_views/check.log 2>&1; then \
	    echo "test-views: FAIL, the check passed an empty view"; exit 1; \
	elif ! grep -q "agc_top/agc_top_typ.lib is empty" $(HANDOFF_WORK)/test_views/check.log; then \
	    echo "test-views: FAIL, the check failed for another reason"; exit 1; \
	else echo "test-views: PASS, the check failed on the empty Liberty"; fi

# Antenna check of an abstract without figures
# The case is a cut of release 1.2's partition abstract.
.PHONY: test-lef-antenna
test-lef-antenna:
	@echo "test-lef-antenna: release 1.2's partition abstract, which has no antenna figures, must fail"
	@mkdir -p $(HANDOFF_WORK)
	@if scripts/check_lef_antenna.sh tests/cases/abstract_1_2.lef > $(HANDOFF_WORK)/test_lef_antenna.log 2>&1; then \
	    echo "test-lef-antenna: FAIL, the check passed an abstract without figures"; exit 1; \
	elif ! grep -q "agc_chain pin chz_gain\[10\] has no antenna figures" $(HANDOFF_WORK)/test_lef_antenna.log; then \
	    echo "test-lef-antenna: FAIL, the check failed for another reason"; exit 1; \
	else echo "test-lef-antenna: PASS, the check failed on the pins without figures"; fi
