# Synthesis and layout targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS ?= 8
FLOW_CONFIG ?= $(FLOW_PROJECT)/flow/config.mk
FLOW_RTL ?= $(FLOW_PROJECT)/rtl
SYNTH_SOURCES ?= $(sort $(wildcard $(FLOW_RTL)/*.sv))
SYNTH_DIR = $(FLOW_BUILD)/synth
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/comino_acq/base

# The stock flow runs on laypnr from the synthesized netlist; -o keeps it
# from synthesizing again.
FLOW_LAYPNR := $(shell command -v laypnr)
ORFS = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts-trial cts route eco finish final clock-check layout-image flow-ci eqcheck \
    check-floorplan flow-from flow-clean

# Synthesis with gatesyn
synth: $(SYNTH_DIR)/comino_acq.v

$(SYNTH_DIR)/comino_acq.v: $(SYNTH_SOURCES) $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl $(FLOW_SOURCES_STAGE)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(SYNTH_SOURCES)) sources, log in $(SYNTH_DIR)/synth.log"
	cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(SYNTH_DIR)/synth.log
	cp $(FLOW_PROJECT)/constraints/fast.sdc $(SYNTH_DIR)/comino_acq.sdc

# A new netlist starts the layout over, as -o hides it from the stock flow.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/comino_acq.v
	@mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $(SYNTH_DIR)/comino_acq.v $@
	cp $(SYNTH_DIR)/comino_acq.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Floorplan, macros, scan flops and grid with laypnr
floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	$(ORFS) place

# Clock tree, timed on placement estimates in both switch positions
cts-trial: place
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_fast CLOCK_MODE=fast
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_slow CLOCK_MODE=slow

# Clock tree, SRAM clock taps and repair against the tree
cts: place
	$(ORFS) cts

# Global route, antenna repair, detailed route and fill
route: cts
	$(ORFS) route

# ECO on the routed database, always run: the SRAM clock taps trimmed on
# extracted wires, timing repair in each mode's constraints, and fill again.
# Each step is a session of its own and writes its database; the record of
# what changed goes to 5_4_eco.txt among the reports.
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/comino_acq/base
ECO_TAPS_SCRIPT ?= $(FLOW_PROJECT)/flow/eco_taps.tcl
ECO_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_common.tcl eco_taps.tcl eco_repair.tcl eco_fill.tcl) $(ECO_TAPS_SCRIPT)
eco: route
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_1_fill.odb

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_SCRIPTS)
	@mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/5_4_eco.txt $(FLOW_RESULTS)/5_4_eco_*.odb $(FLOW_RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(ECO_TAPS_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_taps \
	    ECO_IN=$(FLOW_RESULTS)/5_route.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_taps.odb > /dev/null
	previous=5_4_eco_taps; for mode in fast slow shift; do \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode ECO_MODE=$$mode \
	        ECO_IN=$(FLOW_RESULTS)/$$previous.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_$$mode.odb > /dev/null || exit 1; \
	    previous=5_4_eco_$$mode; \
	done
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco_fill \
	    ECO_IN=$(FLOW_RESULTS)/5_4_eco_shift.odb ECO_OUT=$(FLOW_RESULTS)/6_1_fill.odb.tmp > /dev/null
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	mv $(FLOW_RESULTS)/6_1_fill.odb.tmp $@
	@cat $(FLOW_REPORTS)/5_4_eco.txt

# Final database, reports and GDS. The stock finish target merges the GDS
# again at every call, with a new time stamp in its header, so it runs only
# when the GDS is missing or older than the filled database. Otherwise a later
# target would replace the GDS that sign-off read.
finish: eco
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) finish

# Hand-off files: DEF, GDS and netlists, and a picture of the layout
FLOW_FINAL = $(FLOW_BUILD)/final
# The DEF and the final netlist are those that the router's last session
# wrote from its database. The scan netlist is the synthesized netlist with
# the scan flops and chains, as global placement left it, before any repair.
final: finish
	@mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/comino_acq.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_FINAL)/comino_acq.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/comino_acq.v
	cp $(FLOW_REPORTS)/5_4_eco.txt $(FLOW_FINAL)/eco.txt
	NETLIST_DB=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(FLOW_FINAL)/comino_acq_scan.v \
	    $(FLOW_LAYPNR) -exit $(FLOW_PROJECT)/flow/write_netlist.tcl > $(FLOW_FINAL)/write_netlist.log 2>&1 \
	    || { tail -20 $(FLOW_FINAL)/write_netlist.log; exit 1; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) layout-image
	@ls -l $(FLOW_FINAL)

layout-image:
	cd $(FLOW_FINAL) && QT_QPA_PLATFORM=offscreen FINAL_DIR=$(FLOW_FINAL) \
	    openroad -no_init -exit $(FLOW_PROJECT)/flow/layout_image.tcl > layout_image.log 2>&1 \
	    || { tail -20 layout_image.log; exit 1; }

# Insertion, skew and SRAM clock offsets on the routed design, both switch
# positions, slow and fast corners. Each corner is timed on the parasitics
# that the sign-off run CLOCK_CHECK_SIGNOFF extracted, and that run must have
# read the same layout (CLOCK_CHECK_DEF). An ECO's run also lists the layout
# that it started from, so any complaint of the SPEF reader about a net or pin
# fails the session too.
CLOCK_CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_CHECK_SIGNOFF ?= $(FLOW_PROJECT)/build/signoff/full
CLOCK_CHECK_DIR ?= $(FLOW_BUILD)/clock_check
CLOCK_CHECK_STAGE ?= finish
clock-check: $(CLOCK_CHECK_STAGE)
	@mkdir -p $(CLOCK_CHECK_DIR)
	@$(PYTHON) $(FLOW_PROJECT)/scripts/signoff_layout.py $(CLOCK_CHECK_SIGNOFF) $(CLOCK_CHECK_DEF) \
	    || { echo "clock-check: FAILED, no parasitics of this layout"; exit 1; }
	@status=0; \
	for mode in fast slow; do for corner in slow fast; do \
	    echo "clock-check: $$mode mode, $$corner corner, log in $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log"; \
	    rm -f $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.txt; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_PARASITICS=$(CLOCK_CHECK_SIGNOFF)/parasitics \
	        CLOCK_REPORT=$(CLOCK_CHECK_DIR)/$${mode}_$${corner}.txt \
	        $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_PROJECT)/flow/clock_check.tcl > $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log 2>&1 \
	        || { status=1; grep -E "^Error|ERROR" $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log; }; \
	    if grep -q -E "^\[WARNING STA-[0-9]+\] [^ ]+\.spef:" $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log; then \
	        status=1; echo "clock-check: the parasitics do not fit the layout, first complaints:"; \
	        grep -m 3 -E "^\[WARNING STA-[0-9]+\] [^ ]+\.spef:" $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log; \
	    fi; \
	    test -f $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.txt && cat $(CLOCK_CHECK_DIR)/$${mode}_$${corner}.txt; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock-check: FAILED"; else echo "clock-check: passed"; fi; exit $$status

# SDF of a routed netlist at the slow and fast corners, for the gate-level
# clock switch run. The delays come from the parasitics that sign-off
# extracted from the same layout (GATE_SDF_PARASITICS), and the session fails
# on any parasitics that do not fit the netlist.
GATE_SDF_NETLIST ?= $(FLOW_FINAL)/comino_acq.v
GATE_SDF_PARASITICS ?= $(FLOW_PROJECT)/build/signoff/full/parasitics
GATE_SDF_DIR ?= $(FLOW_BUILD)/sdf
.PHONY: gate-sdf
gate-sdf:
	@test -n "$(FLOW_LAYPNR)" || { echo "gate-sdf: laypnr is not installed"; exit 1; }
	@mkdir -p $(GATE_SDF_DIR)
	@status=0; \
	for corner in slow fast; do \
	    echo "gate-sdf: $$corner corner, log in $(GATE_SDF_DIR)/$$corner.log"; \
	    rm -f $(GATE_SDF_DIR)/$$corner.sdf; \
	    SDF_CORNER=$$corner SDF_NETLIST=$(abspath $(GATE_SDF_NETLIST)) SDF_PARASITICS=$(abspath $(GATE_SDF_PARASITICS)) \
	        SDF_OUT=$(abspath $(GATE_SDF_DIR))/$$corner.sdf \
	        $(FLOW_LAYPNR) -threads 4 -exit $(FLOW_PROJECT)/flow/write_sdf.tcl > $(GATE_SDF_DIR)/$$corner.log 2>&1 \
	        || { status=1; rm -f $(GATE_SDF_DIR)/$$corner.sdf; grep -E "^Error|ERROR|^\[WARNING STA" $(GATE_SDF_DIR)/$$corner.log | head -5; }; \
	    grep "^write sdf: " $(GATE_SDF_DIR)/$$corner.log; \
	    test -s $(GATE_SDF_DIR)/$$corner.sdf || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate-sdf: FAILED"; fi; exit $$status

# Floorplan and scan targets on the placed design, or on the DEF that
# FLOORPLAN_DEF names, which FLOORPLAN_STAGE builds
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
FLOORPLAN_STAGE ?= place
check-floorplan: $(FLOORPLAN_STAGE)
	cd $(FLOW_PROJECT) && CHECK_DEF=$(FLOORPLAN_DEF) CHECK_CONFIG=$(patsubst $(FLOW_PROJECT)/%,%,$(FLOW_CONFIG)) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL, by eqcheck
eqcheck: place
	cd $(FLOW_PROJECT) && tools/eqcheck.sh $(FLOW_BUILD) $(FLOW_RTL)

# What CI runs: synthesis, placement and the checks on them
flow-ci: check-floorplan eqcheck

# Remove the results of one stage and of all later ones, so that make
# restarts there (FROM=4_1 restarts at the clock tree, FROM=3_3 at global
# placement)
flow-from:
	@test -n "$(FROM)" || { echo "flow-from: set FROM, such as FROM=4_1"; exit 1; }
	cd $(FLOW_RESULTS) && for file in [1-6]_*; do \
	    if [ "$$(expr "x$$file" \< "x$(FROM)")" = 0 ]; then rm -f "$$file"; fi; \
	done; ls $(FLOW_RESULTS)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports \
	    $(SYNTH_DIR) $(FLOW_BUILD)/eqcheck $(FLOW_FINAL) $(CLOCK_CHECK_DIR)

# Hand-off views of a routed block, written by laypnr sessions on its
# database: GDS, netlists with the scan chains, abstract, a timing model for
# each mode at each corner, the sign-off parasitics and constraints for the
# three modes. The recipe serves any layout. VIEWS_RESULTS holds its
# 6_final.odb, .def and .gds, and VIEWS_SCAN_DB the database that the scan
# netlist and chain description are written from. VIEWS_LAYOUT_TARGET builds
# the layout first, and is left empty for one that another target built.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_SCAN_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
VIEWS_LAYOUT_TARGET ?= finish
VIEWS_DIR ?= $(FLOW_FINAL)/views
VIEWS_LOGS ?= $(FLOW_FINAL)/views_logs
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = fast slow shift
PYTHON ?= python3

# The parasitics are those that sign-off extracted on this layout, one file
# per corner; VIEWS_SIGNOFF names that run's folder.
VIEWS_SIGNOFF ?= $(FLOW_PROJECT)/build/signoff/full
VIEWS_SIGNOFF_CONFIG ?= signoff/comino_acq.toml
VIEWS_SPEF_slow = slow_1p08V_125C
VIEWS_SPEF_typ = typ_1p20V_25C
VIEWS_SPEF_fast = fast_1p32V_m40C

# The files name the layout that they come from
VIEWS_LABEL ?= with DEF sha256 $(shell sha256sum $(VIEWS_RESULTS)/6_final.def 2>/dev/null | cut -c1-12)

VIEWS_SESSION = $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit

# The final netlist keeps the antenna diodes, which the parasitics name, and
# leaves out only fill; the stock 6_final.v drops the diodes too. The scan
# chains of the scan netlist must stand in the final layout in the same
# order, and each constraint file is read in a fresh OpenSTA session on the
# hand-off netlist and parasitics at every corner. Each timing model is
# written in a session of its own, with one corner loaded, from its mode's
# hand-off constraints without the driving cells.
# The DEF and the GDS must be the [files] entries of the sign-off run's own
# configuration (VIEWS_SIGNOFF_CONFIG). The netlists written from the final
# database are compared with sign-off's export of its DEF, the chain
# description with the chains traced in that DEF and in the scan netlist,
# and each timing model with an OpenSTA session at the corner of its name.
# A GDS that differs from sign-off's fails the recipe at its end, so that
# the other views are still written and checked.
VIEWS_SCAN_FINAL = $(if $(filter $(VIEWS_RESULTS)/6_final.odb,$(VIEWS_SCAN_DB)),$(VIEWS_DIR)/comino_acq_scan.v)
.PHONY: views
views: $(VIEWS_LAYOUT_TARGET)
	@for file in $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.def $(VIEWS_RESULTS)/6_final.gds $(VIEWS_SCAN_DB); do \
	    test -f $$file || { echo "views: FAIL: cannot read $$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS_DIR) $(VIEWS_LOGS)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@echo "views: from $(VIEWS_RESULTS), layout $(VIEWS_LABEL)"
	@$(PYTHON) $(FLOW_PROJECT)/scripts/signoff_layout.py $(VIEWS_SIGNOFF) $(VIEWS_RESULTS)/6_final.def \
	    --config $(VIEWS_SIGNOFF_CONFIG)
	@echo "views: layout and netlists, logs in $(VIEWS_LOGS)"
	@cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/comino_acq.gds
	@$(PYTHON) $(FLOW_PROJECT)/scripts/signoff_layout.py $(VIEWS_SIGNOFF) $(VIEWS_DIR)/comino_acq.gds \
	    --config $(VIEWS_SIGNOFF_CONFIG) --file gds || touch $(VIEWS_LOGS)/gds_differs
	@NETLIST_DB=$(VIEWS_RESULTS)/6_final.odb NETLIST_FILE=$(VIEWS_DIR)/comino_acq.v \
	    $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/write_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/netlist.log; exit 1; }
	@NETLIST_DB=$(VIEWS_SCAN_DB) NETLIST_FILE=$(VIEWS_DIR)/comino_acq_scan.v \
	    $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/write_netlist.tcl > $(VIEWS_LOGS)/scan_netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/scan_netlist.log; exit 1; }
	@$(PYTHON) $(FLOW_PROJECT)/scripts/check_views.py --netlist $(VIEWS_DIR)/comino_acq.v \
	    $(addprefix --netlist ,$(VIEWS_SCAN_FINAL)) --export $(VIEWS_SIGNOFF)/layout/final.v
	@echo "views: scan chains of $(notdir $(VIEWS_SCAN_DB)), compared with the final layout's"
	@VIEWS_DB=$(VIEWS_SCAN_DB) VIEWS_CHAINS=$(VIEWS_DIR)/comino_acq_scan_chains.txt \
	    $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/scan_chains.tcl > $(VIEWS_LOGS)/scan_chains.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/scan_chains.log; exit 1; }
	@grep "^scan chains:" $(VIEWS_LOGS)/scan_chains.log
	@VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_CHAINS=$(VIEWS_LOGS)/scan_chains_final.txt \
	    $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/scan_chains.tcl > $(VIEWS_LOGS)/scan_chains_final.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/scan_chains_final.log; exit 1; }
	@for file in $(VIEWS_DIR)/comino_acq_scan_chains.txt $(VIEWS_LOGS)/scan_chains_final.txt; do \
	    awk '!/^#/ && NF { if ($$1 != "chain") NF--; print }' $$file > $$file.order; done
	@cmp -s $(VIEWS_DIR)/comino_acq_scan_chains.txt.order $(VIEWS_LOGS)/scan_chains_final.txt.order \
	    || { echo "views: FAIL: the final layout's chains differ from the scan netlist's"; \
	         diff $(VIEWS_DIR)/comino_acq_scan_chains.txt.order $(VIEWS_LOGS)/scan_chains_final.txt.order | head; exit 1; }
	@mv $(VIEWS_DIR)/comino_acq_scan_chains.txt.order $(VIEWS_LOGS)/scan_chains.txt.order
	@echo "views: the final layout holds the same chains in the same order"
	@$(PYTHON) $(FLOW_PROJECT)/scripts/scan_trace.py $(VIEWS_DIR)/comino_acq_scan_chains.txt \
	    $(VIEWS_RESULTS)/6_final.def $(VIEWS_DIR)/comino_acq_scan.v
	@echo "views: parasitics of each corner from $(VIEWS_SIGNOFF)/parasitics"
	@for corner in $(VIEWS_CORNERS); do \
	    case $$corner in slow) file=$(VIEWS_SPEF_slow);; typ) file=$(VIEWS_SPEF_typ);; fast) file=$(VIEWS_SPEF_fast);; esac; \
	    cp $(VIEWS_SIGNOFF)/parasitics/$$file.spef $(VIEWS_DIR)/comino_acq_$$corner.spef || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	    echo "views: $$mode constraints, log in $(VIEWS_LOGS)/sdc_$$mode.log"; \
	    VIEWS_MODE=$$mode VIEWS_SDC=$(FLOW_PROJECT)/constraints/$$mode.sdc VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb \
	        VIEWS_PARASITICS=$(VIEWS_SIGNOFF)/parasitics VIEWS_OUT=$(VIEWS_DIR)/comino_acq_$$mode.sdc \
	        VIEWS_REPORT=$(VIEWS_LOGS)/clocks_$$mode.txt VIEWS_LAYOUT="$(VIEWS_LABEL)" \
	        $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
	    grep "^hand-off sdc:" $(VIEWS_LOGS)/sdc_$$mode.log; \
	done
	@echo "views: abstract, log in $(VIEWS_LOGS)/abstract.log"
	@VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
	    $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	@grep "^abstract:" $(VIEWS_LOGS)/abstract.log
	@$(PYTHON) $(FLOW_PROJECT)/scripts/pin_table.py $(VIEWS_DIR)/comino_acq.lef --source "the layout $(VIEWS_LABEL)" \
	    > $(VIEWS_DIR)/comino_acq_pins.rst
	@for mode in $(VIEWS_MODES); do \
	    grep -v -E '^\s*set_driving_cell' $(VIEWS_DIR)/comino_acq_$$mode.sdc > $(VIEWS_LOGS)/$${mode}_model.sdc; \
	    for corner in $(VIEWS_CORNERS); do \
	        echo "views: $$mode timing model at the $$corner corner, log in $(VIEWS_LOGS)/timing_model_$${mode}_$$corner.log"; \
	        VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb \
	            VIEWS_PARASITICS=$(VIEWS_SIGNOFF)/parasitics VIEWS_SDC=$(VIEWS_LOGS)/$${mode}_model.sdc VIEWS_DIR=$(VIEWS_DIR) \
	            $(VIEWS_SESSION) $(FLOW_PROJECT)/flow/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(VIEWS_LOGS)/timing_model_$${mode}_$$corner.log; exit 1; }; \
	        grep "^timing model:" $(VIEWS_LOGS)/timing_model_$${mode}_$$corner.log; \
	    done; \
	done
	@echo "views: each timing model against a separate OpenSTA session at the corner of its name, logs in $(VIEWS_LOGS)/model_check"
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    case $$corner in slow) suffix=$(VIEWS_SPEF_slow);; typ) suffix=$(VIEWS_SPEF_typ);; fast) suffix=$(VIEWS_SPEF_fast);; esac; \
	    $(PYTHON) $(FLOW_PROJECT)/scripts/check_timing_model.py $(VIEWS_DIR)/comino_acq_$${mode}_$$suffix.lib --mode $$mode \
	        --netlist $(VIEWS_DIR)/comino_acq.v --parasitics $(VIEWS_SIGNOFF)/parasitics \
	        --sdc $(VIEWS_LOGS)/$${mode}_model.sdc --work $(VIEWS_LOGS)/model_check || status=1; \
	done; done; exit $$status
	@echo "views: each constraint file in a fresh session on the hand-off netlist and parasitics, one corner a session"
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    CHECK_SDC=$(VIEWS_DIR)/comino_acq_$$mode.sdc CHECK_CORNER=$$corner CHECK_NETLIST=$(VIEWS_DIR)/comino_acq.v \
	        CHECK_PARASITICS=$(VIEWS_DIR) sta -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_handoff_sdc.tcl \
	        > $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^check-sdc: .*(PASS|FAIL|worst)" $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log \
	        || { echo "views: FAIL: no verdict in $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log"; status=1; }; \
	done; done; exit $$status
	@echo "views: wrote"
	@cd $(VIEWS_DIR) && for file in *; do printf 'views:   %-36s %12s bytes\n' $$file $$(stat -c %s $$file); done
	@! test -f $(VIEWS_LOGS)/gds_differs || { echo "views: FAIL: $(VIEWS_DIR)/comino_acq.gds is not the GDS that the sign-off run read"; exit 1; }

# Revision 1.1: the patched RTL synthesized by the same script, then an ECO
# stage on the routed 1.0 database. The stage runs in a flow folder of its
# own, so the 1.0 results stay as they are.
ECO1_SRC ?= build/eco1/src
ECO1_BUILD = $(FLOW_PROJECT)/build/eco1
ECO1_SYNTH = $(ECO1_BUILD)/synth
ECO1_RESULTS = $(ECO1_BUILD)/results/ihp-sg13g2/comino_acq/base
ECO1_REPORTS = $(ECO1_BUILD)/reports/ihp-sg13g2/comino_acq/base
ECO1_FINAL = $(ECO1_BUILD)/final
ECO1_START = $(FLOW_RESULTS)/6_final.odb
ORFS_ECO1 = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(ECO1_BUILD) FLOW_BUILD=$(ECO1_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS)
ECO1_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_common.tcl eco1_common.tcl eco1_edit.tcl eco1_repair.tcl eco_fill.tcl)

.PHONY: eco1-synth eco1 eco1-finish eco1-final eco1-layout-image

# Synthesis of the patched RTL with gatesyn, the reference netlist of the change
eco1-synth: $(ECO1_SYNTH)/comino_acq.v

$(ECO1_SYNTH)/comino_acq.v: $(ECO1_SRC)/applied $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl
	@mkdir -p $(ECO1_SYNTH)
	@echo "eco1-synth: gatesyn on the patched sources, log in $(ECO1_SYNTH)/synth.log"
	cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $(ECO1_SYNTH) $$(ls $(ECO1_SRC)/rtl/*.sv | sort) \
	    > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(ECO1_SYNTH)/synth.log
	cp $(FLOW_PROJECT)/constraints/fast.sdc $(ECO1_SYNTH)/comino_acq.sdc

# Edits, routing, repair in each mode and fill, each a laypnr session that
# writes its database; the record goes to 5_4_eco.txt among the reports.
eco1: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START) $(ECO1_SYNTH)/comino_acq.v $(ECO1_SCRIPTS)
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	rm -f $(ECO1_REPORTS)/5_4_eco.txt $(ECO1_RESULTS)/eco1_*.odb $(ECO1_RESULTS)/6_*
	$(ORFS_ECO1) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1_edit.tcl RUN_LOG_NAME_STEM=eco1_1_edit \
	    ECO_IN=$(ECO1_START) ECO_OUT=$(ECO1_RESULTS)/eco1_1_edit.odb > /dev/null
	test -f $(ECO1_RESULTS)/eco1_1_edit.odb
	previous=eco1_1_edit; for mode in fast slow shift; do \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1_repair.tcl RUN_LOG_NAME_STEM=eco1_2_repair_$$mode \
	        ECO_MODE=$$mode ECO_IN=$(ECO1_RESULTS)/$$previous.odb ECO_OUT=$(ECO1_RESULTS)/eco1_2_repair_$$mode.odb \
	        > /dev/null || exit 1; \
	    test -f $(ECO1_RESULTS)/eco1_2_repair_$$mode.odb || exit 1; \
	    previous=eco1_2_repair_$$mode; \
	done
	$(ORFS_ECO1) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=eco1_3_fill \
	    ECO_IN=$(ECO1_RESULTS)/eco1_2_repair_shift.odb ECO_OUT=$(ECO1_RESULTS)/6_1_fill.odb.tmp > /dev/null
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $(ECO1_RESULTS)/6_1_fill.odb.tmp $@
	@cat $(ECO1_REPORTS)/5_4_eco.txt

# Final database, reports and GDS of revision 1.1
eco1-finish: $(ECO1_RESULTS)/6_final.def

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_ECO1) do-6_report do-gds

# Hand-off files of revision 1.1, as final writes them for 1.0
eco1-final: eco1-finish
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/comino_acq.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/comino_acq.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/comino_acq.v
	cp $(ECO1_REPORTS)/5_4_eco.txt $(ECO1_FINAL)/eco.txt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) layout-image FLOW_FINAL=$(ECO1_FINAL)
	@ls -l $(ECO1_FINAL)

# Worst setup and hold paths through the cells that the ECO added, in each
# mode at the slow and fast corners, on the sign-off parasitics
ECO1_PATHS_SIGNOFF ?= $(FLOW_PROJECT)/build/signoff/eco1_full
.PHONY: eco1-paths
eco1-paths: eco1-final
	@mkdir -p $(ECO1_FINAL)/paths
	@status=0; for mode in fast slow shift; do for corner in slow fast; do \
	    ECO_DB=$(ECO1_RESULTS)/6_final.odb ECO_PARASITICS=$(ECO1_PATHS_SIGNOFF)/parasitics ECO_MODE=$$mode \
	        ECO_CORNER=$$corner ECO_RECORD=$(ECO1_FINAL)/eco.txt ECO_REPORT=$(ECO1_FINAL)/paths/$${mode}_$$corner.txt \
	        $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_PROJECT)/flow/eco1_paths.tcl \
	        > $(ECO1_FINAL)/paths/$${mode}_$$corner.log 2>&1 \
	        || { status=1; echo "eco1-paths: FAIL: $$mode mode, $$corner corner"; tail -5 $(ECO1_FINAL)/paths/$${mode}_$$corner.log; }; \
	    test -f $(ECO1_FINAL)/paths/$${mode}_$$corner.txt && head -3 $(ECO1_FINAL)/paths/$${mode}_$$corner.txt; \
	done; done; exit $$status

# Revision 2.0: the same stages on the patched sources, with the layout
# settings of flow/config_r2.mk, in a build folder of its own. The sources
# are patched first, so that the stage's make finds them.
R2_BUILD = $(FLOW_PROJECT)/build/r2/flow
R2_RESULTS = $(R2_BUILD)/results/ihp-sg13g2/comino_acq/base
R2_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(R2_BUILD) FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_r2.mk \
    FLOW_RTL=$(FLOW_PROJECT)/build/r2/src/rtl FLOW_SOURCES_STAGE=$(FLOW_PROJECT)/build/r2/src/applied \
    ECO_TAPS_SCRIPT=$(FLOW_PROJECT)/flow/eco_taps_r2.tcl
R2_STAGES = synth floorplan place cts-trial cts route eco finish final clock-check check-floorplan eqcheck flow-ci \
    unit-picture layout-image flow-from

.PHONY: $(addprefix r2-,$(R2_STAGES))
$(addprefix r2-,$(R2_STAGES)): r2-%: r2-sources
	$(R2_FLOW) $*

# Trial syntheses of revision 2.0: the revision 1.1 sources with TAPS set to
# each value of R2_TRIAL_TAPS, synthesized by the same script and counted by
# the size check. The table goes to build/r2/trial/counts.txt.
R2_TRIAL = $(FLOW_PROJECT)/build/r2/trial
R2_TRIAL_TAPS ?= 26 31 32 33

.PHONY: r2-trial
r2-trial: eco1-sources
	@mkdir -p $(R2_TRIAL)
	@printf '%-6s %8s %10s %12s %14s\n' taps cells registers area slack > $(R2_TRIAL)/counts.txt
	@for taps in $(R2_TRIAL_TAPS); do \
	    dir=$(R2_TRIAL)/taps$$taps; rm -rf $$dir; mkdir -p $$dir/src; \
	    cp -r $(FLOW_PROJECT)/build/eco1/src/rtl $$dir/src/; \
	    sed -i "s/parameter int TAPS = 26/parameter int TAPS = $$taps/" $$dir/src/rtl/comino_acq.sv; \
	    grep -q "parameter int TAPS = $$taps" $$dir/src/rtl/comino_acq.sv || { echo "r2-trial: cannot set TAPS $$taps"; exit 1; }; \
	    echo "r2-trial: gatesyn at $$taps taps, log in $$dir/synth.log"; \
	    (cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $$dir/synth $$(ls $$dir/src/rtl/*.sv | sort)) > $$dir/synth.log 2>&1 \
	        || { tail -20 $$dir/synth.log; exit 1; }; \
	    $(PYTHON) $(FLOW_PROJECT)/scripts/check_size.py $$dir/synth/comino_acq.v > $$dir/size.log 2>&1; \
	    cells=$$(sed -n 's/^check_size: \([0-9]*\) cells and.*/\1/p' $$dir/size.log | head -1); \
	    registers=$$(sed -n 's/.*FLOW-040\] [0-9]* cells, \([0-9]*\) of them registers.*/\1/p' $$dir/synth.log); \
	    area=$$(sed -n 's/^area //p' $$dir/synth.log); slack=$$(sed -n 's/^worst slack //p' $$dir/synth.log); \
	    test -n "$$cells" -a -n "$$registers" -a -n "$$area" -a -n "$$slack" || { echo "r2-trial: no counts in $$dir"; exit 1; }; \
	    printf '%-6s %8s %10s %12s %14s\n' $$taps $$cells $$registers $$area $$slack >> $(R2_TRIAL)/counts.txt; \
	done
	@cat $(R2_TRIAL)/counts.txt

# A trial of the tree builder's settings on the placed revision 2.0: a copy
# of its placed design in build/r2/trials/TRIAL, the tree with TRIAL_CTS_ARGS
# and its report in both switch positions, then the tree's figures
TRIAL ?= trial
TRIAL_CTS_ARGS ?=
R2_TRIAL_BUILD = $(FLOW_PROJECT)/build/r2/trials/$(TRIAL)

.PHONY: r2-clock-trial
r2-clock-trial: r2-place
	@test -n "$(TRIAL_CTS_ARGS)" || { echo "r2-clock-trial: set TRIAL_CTS_ARGS"; exit 1; }
	rm -rf $(R2_TRIAL_BUILD)
	mkdir -p $(R2_TRIAL_BUILD)/results/ihp-sg13g2/comino_acq/base $(R2_TRIAL_BUILD)/synth $(R2_TRIAL_BUILD)/objects
	cp -p $(R2_BUILD)/synth/comino_acq.v $(R2_BUILD)/synth/comino_acq.sdc $(R2_TRIAL_BUILD)/synth/
	cp -p $(R2_RESULTS)/[123]_* $(R2_TRIAL_BUILD)/results/ihp-sg13g2/comino_acq/base/
	cp -rp $(R2_BUILD)/objects/. $(R2_TRIAL_BUILD)/objects/
	$(R2_FLOW) FLOW_BUILD=$(R2_TRIAL_BUILD) CTS_ARGS="$(TRIAL_CTS_ARGS)" cts-trial > $(R2_TRIAL_BUILD)/trial.log 2>&1 \
	    || { tail -20 $(R2_TRIAL_BUILD)/trial.log; exit 1; }
	@grep "CTS-0901" $(R2_TRIAL_BUILD)/trial.log | head -1
	@head -2 $(R2_TRIAL_BUILD)/reports/ihp-sg13g2/comino_acq/base/4_clock_slow.txt | tail -1
	TRIAL_DB=$(R2_TRIAL_BUILD)/results/ihp-sg13g2/comino_acq/base/4_1_cts.odb \
	    $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_PROJECT)/flow/clock_trial.tcl > $(R2_TRIAL_BUILD)/figures.log 2>&1 \
	    || { tail -20 $(R2_TRIAL_BUILD)/figures.log; exit 1; }
	@grep "^clock trial:" $(R2_TRIAL_BUILD)/figures.log

# Revision 2.1: the stepping field and spare clusters added to the routed
# revision 2.0 database by a scripted stage in a flow folder of its own, and
# the 2.1 RTL synthesized by the same script as the reference netlist
R21_SRC_DIR = build/r21/src
R21_SYNTH = $(FLOW_PROJECT)/build/r21/synth
R21_BUILD = $(FLOW_PROJECT)/build/r21/flow
R21_RESULTS = $(R21_BUILD)/results/ihp-sg13g2/comino_acq/base
R21_REPORTS = $(R21_BUILD)/reports/ihp-sg13g2/comino_acq/base
R21_FINAL = $(FLOW_PROJECT)/build/r21/final
R21_START = $(R2_RESULTS)/6_final.odb
R21_STEPPING = 1
R21_REACH_UM = 140
ORFS_R21 = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config_r2.mk WORK_HOME=$(R21_BUILD) FLOW_BUILD=$(R21_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS)
R21_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_common.tcl eco1_common.tcl r21_base.tcl eco1_repair.tcl eco_fill.tcl)

.PHONY: r21-synth r21-sites r21 r21-finish r21-final

# Synthesis of the 2.1 RTL with gatesyn, the reference netlist of the change
r21-synth: $(R21_SYNTH)/comino_acq.v

$(R21_SYNTH)/comino_acq.v: $(R21_SRC_DIR)/applied $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl
	@mkdir -p $(R21_SYNTH)
	@echo "r21-synth: gatesyn on the 2.1 sources, log in $(R21_SYNTH)/synth.log"
	cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $(R21_SYNTH) $$(ls $(R21_SRC_DIR)/rtl/*.sv | sort) \
	    > $(R21_SYNTH)/synth.log 2>&1 || { tail -30 $(R21_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(R21_SYNTH)/synth.log
	cp $(FLOW_PROJECT)/constraints/fast.sdc $(R21_SYNTH)/comino_acq.sdc

# Spare cluster centres from the registers of the 2.0 layout
r21-sites: $(R21_BUILD)/spare_centres_$(R21_REACH_UM).txt

$(R21_BUILD)/spare_centres_$(R21_REACH_UM).txt: $(R2_RESULTS)/6_final.def $(FLOW_PROJECT)/scripts/spare_sites.py
	@mkdir -p $(R21_BUILD)
	$(PYTHON) $(FLOW_PROJECT)/scripts/spare_sites.py $(R2_RESULTS)/6_final.def --radius $(R21_REACH_UM) --out $@

# Edits, repair in each mode and fill, each a laypnr session that writes
# its database; the record goes to 5_4_eco.txt among the reports.
r21: $(R21_RESULTS)/6_1_fill.odb

$(R21_RESULTS)/6_1_fill.odb: $(R21_START) $(R21_BUILD)/spare_centres_$(R21_REACH_UM).txt $(R21_SCRIPTS)
	@mkdir -p $(R21_RESULTS) $(R21_REPORTS)
	rm -f $(R21_REPORTS)/5_4_eco.txt $(R21_RESULTS)/r21_*.odb $(R21_RESULTS)/6_*
	$(ORFS_R21) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/r21_base.tcl RUN_LOG_NAME_STEM=r21_1_base \
	    ECO_IN=$(R21_START) ECO_OUT=$(R21_RESULTS)/r21_1_base.odb STEPPING=$(R21_STEPPING) \
	    SPARE_CENTRES=$(R21_BUILD)/spare_centres_$(R21_REACH_UM).txt > /dev/null
	test -f $(R21_RESULTS)/r21_1_base.odb
	previous=r21_1_base; for mode in fast slow shift; do \
	    $(ORFS_R21) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1_repair.tcl RUN_LOG_NAME_STEM=r21_2_repair_$$mode \
	        ECO_MODE=$$mode ECO_IN=$(R21_RESULTS)/$$previous.odb ECO_OUT=$(R21_RESULTS)/r21_2_repair_$$mode.odb \
	        > /dev/null || exit 1; \
	    test -f $(R21_RESULTS)/r21_2_repair_$$mode.odb || exit 1; \
	    previous=r21_2_repair_$$mode; \
	done
	$(ORFS_R21) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=r21_3_fill \
	    ECO_IN=$(R21_RESULTS)/r21_2_repair_shift.odb ECO_OUT=$(R21_RESULTS)/6_1_fill.odb.tmp > /dev/null
	cp $(R2_RESULTS)/6_1_fill.sdc $(R21_RESULTS)/6_1_fill.sdc
	mv $(R21_RESULTS)/6_1_fill.odb.tmp $@
	@cat $(R21_REPORTS)/5_4_eco.txt

# Final database, reports and GDS of revision 2.1
r21-finish: $(R21_RESULTS)/6_final.def

$(R21_RESULTS)/6_final.def: $(R21_RESULTS)/6_1_fill.odb
	$(ORFS_R21) do-6_report do-gds

# Hand-off files of revision 2.1, as final writes them for 1.0
r21-final: r21-finish
	@mkdir -p $(R21_FINAL)
	cp $(R21_RESULTS)/6_final.def $(R21_FINAL)/comino_acq.def
	cp $(R21_RESULTS)/6_final.gds $(R21_FINAL)/comino_acq.gds
	cp $(R21_RESULTS)/6_final.v $(R21_FINAL)/comino_acq.v
	cp $(R21_REPORTS)/5_4_eco.txt $(R21_FINAL)/eco.txt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) layout-image FLOW_FINAL=$(R21_FINAL)
	@ls -l $(R21_FINAL)

# Rehearsal of a metal-only revision on the 2.1 layout: the change file's
# connections made on the final 2.1 database, which adds, removes and moves
# no cell; the changed nets routed below the held masks in a scratch design
# where every other net is fixed special wiring, their wiring spliced back
# into the DEF and read into a new database; then the stock reports and GDS. The rehearsal RTL is synthesized as its reference netlist.
R21M_SRC_DIR = build/r21m/src
R21M_SYNTH = $(FLOW_PROJECT)/build/r21m/synth
R21M_BUILD = $(FLOW_PROJECT)/build/r21m/flow
R21M_RESULTS = $(R21M_BUILD)/results/ihp-sg13g2/comino_acq/base
R21M_REPORTS = $(R21M_BUILD)/reports/ihp-sg13g2/comino_acq/base
R21M_FINAL = $(FLOW_PROJECT)/build/r21m/final
R21M_CHANGE = $(FLOW_PROJECT)/eco/rehearsal.change
R21M_TOP_LAYER = Metal4
ORFS_R21M = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config_r2.mk WORK_HOME=$(R21M_BUILD) FLOW_BUILD=$(R21M_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS)
R21M_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_common.tcl eco1_common.tcl metal_eco.tcl metal_route.tcl metal_load.tcl)

.PHONY: r21m-synth r21m r21m-finish r21m-final

r21m-synth: $(R21M_SYNTH)/comino_acq.v

$(R21M_SYNTH)/comino_acq.v: $(R21M_SRC_DIR)/applied $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl
	@mkdir -p $(R21M_SYNTH)
	@echo "r21m-synth: gatesyn on the rehearsal sources, log in $(R21M_SYNTH)/synth.log"
	cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $(R21M_SYNTH) $$(ls $(R21M_SRC_DIR)/rtl/*.sv | sort) \
	    > $(R21M_SYNTH)/synth.log 2>&1 || { tail -30 $(R21M_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(R21M_SYNTH)/synth.log
	cp $(FLOW_PROJECT)/constraints/fast.sdc $(R21M_SYNTH)/comino_acq.sdc

r21m: $(R21M_RESULTS)/6_1_fill.odb

$(R21M_RESULTS)/6_1_fill.odb: $(R21_RESULTS)/6_final.def $(R21M_CHANGE) $(R21M_SCRIPTS) $(FLOW_PROJECT)/scripts/metal_route.py
	@mkdir -p $(R21M_RESULTS) $(R21M_REPORTS)
	rm -f $(R21M_REPORTS)/5_4_eco.txt $(R21M_RESULTS)/6_* $(R21M_RESULTS)/r21m_*
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py held $(R21_RESULTS)/6_final.def --out $(R21M_RESULTS)/r21m_0_held.txt
	$(ORFS_R21M) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=r21m_1_change \
	    ECO_HELD=$(R21M_RESULTS)/r21m_0_held.txt \
	    ECO_IN=$(R21_RESULTS)/6_final.odb ECO_OUT=$(R21M_RESULTS)/r21m_1_change.odb ECO_CHANGE=$(R21M_CHANGE) \
	    ECO_DEF=$(R21M_RESULTS)/r21m_1_change.def ECO_NETS=$(R21M_RESULTS)/r21m_1_nets.txt \
	    ECO_USED=$(R21M_REPORTS)/metal_eco_used.txt > /dev/null \
	    || { tail -20 $(R21M_BUILD)/logs/ihp-sg13g2/comino_acq/base/r21m_1_change.log; exit 1; }
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py hold $(R21M_RESULTS)/r21m_1_change.def \
	    $(R21M_RESULTS)/r21m_1_nets.txt --out $(R21M_RESULTS)/r21m_2_scratch.def
	$(ORFS_R21M) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_route.tcl RUN_LOG_NAME_STEM=r21m_2_route \
	    ECO_SCRATCH=$(R21M_RESULTS)/r21m_2_scratch.def ECO_ROUTED=$(R21M_RESULTS)/r21m_2_routed.def \
	    ECO_TOP_LAYER=$(R21M_TOP_LAYER) > /dev/null \
	    || { tail -20 $(R21M_BUILD)/logs/ihp-sg13g2/comino_acq/base/r21m_2_route.log; exit 1; }
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py splice $(R21M_RESULTS)/r21m_1_change.def \
	    $(R21M_RESULTS)/r21m_2_routed.def $(R21M_RESULTS)/r21m_1_nets.txt --held $(R21M_RESULTS)/r21m_0_held.txt \
	    --drc $(R21M_REPORTS)/metal_eco_drc.rpt --out $(R21M_RESULTS)/r21m_3_spliced.def
	$(ORFS_R21M) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_load.tcl RUN_LOG_NAME_STEM=r21m_3_load \
	    ECO_SPLICED=$(R21M_RESULTS)/r21m_3_spliced.def ECO_OUT=$(R21M_RESULTS)/6_1_fill.odb.tmp > /dev/null \
	    || { tail -20 $(R21M_BUILD)/logs/ihp-sg13g2/comino_acq/base/r21m_3_load.log; exit 1; }
	cp $(R21_RESULTS)/6_1_fill.sdc $(R21M_RESULTS)/6_1_fill.sdc
	mv $(R21M_RESULTS)/6_1_fill.odb.tmp $@
	@cat $(R21M_REPORTS)/5_4_eco.txt
	@grep -E "violations|ANT-000" $(R21M_BUILD)/logs/ihp-sg13g2/comino_acq/base/r21m_2_route.log \
	    $(R21M_BUILD)/logs/ihp-sg13g2/comino_acq/base/r21m_3_load.log | tail -4

r21m-finish: $(R21M_RESULTS)/6_final.def

$(R21M_RESULTS)/6_final.def: $(R21M_RESULTS)/6_1_fill.odb
	$(ORFS_R21M) do-6_report do-gds

r21m-final: r21m-finish
	@mkdir -p $(R21M_FINAL)
	cp $(R21M_RESULTS)/6_final.def $(R21M_FINAL)/comino_acq.def
	cp $(R21M_RESULTS)/6_final.gds $(R21M_FINAL)/comino_acq.gds
	cp $(R21M_RESULTS)/6_final.v $(R21M_FINAL)/comino_acq.v
	cp $(R21M_REPORTS)/5_4_eco.txt $(R21M_FINAL)/eco.txt
	cp $(R21M_REPORTS)/metal_eco_used.txt $(R21M_FINAL)/used.txt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) layout-image FLOW_FINAL=$(R21M_FINAL)
	@ls -l $(R21M_FINAL)

# The clock leaf that the rehearsal's register joins, before (2.1) and after
# (rehearsal), at both corners on each layout's sign-off parasitics
R21M_LEAF ?= clknet_leaf_22_net2620
.PHONY: r21m-leaf
r21m-leaf:
	@mkdir -p $(R21M_FINAL)/leaf
	@status=0; for corner in slow fast; do \
	    for layout in r21 r21m; do \
	        db=$(FLOW_PROJECT)/build/$$layout/flow/results/ihp-sg13g2/comino_acq/base/6_final.odb; \
	        run=$$( [ $$layout = r21 ] && echo r21_full || echo r21m_full ); \
	        LEAF_NET=$(R21M_LEAF) LEAF_DB=$$db LEAF_PARASITICS=$(FLOW_PROJECT)/build/signoff/$$run/parasitics \
	            LEAF_CORNER=$$corner $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_PROJECT)/flow/leaf_report.tcl \
	            > $(R21M_FINAL)/leaf/$${layout}_$$corner.log 2>&1 || { status=1; tail -5 $(R21M_FINAL)/leaf/$${layout}_$$corner.log; }; \
	        echo "$$layout: $$(grep '^leaf report: $(R21M_LEAF)' $(R21M_FINAL)/leaf/$${layout}_$$corner.log)"; \
	    done; \
	done; exit $$status

# Revision 2.2: the metal-only change of eco/restart.change made on the
# final 2.1 database by the rehearsal's stage, with the 2.2 RTL synthesized
# as its reference netlist
R22_SRC_DIR = build/r22/src
R22_SYNTH = $(FLOW_PROJECT)/build/r22/synth
R22_BUILD = $(FLOW_PROJECT)/build/r22/flow
R22_RESULTS = $(R22_BUILD)/results/ihp-sg13g2/comino_acq/base
R22_REPORTS = $(R22_BUILD)/reports/ihp-sg13g2/comino_acq/base
R22_FINAL = $(FLOW_PROJECT)/build/r22/final
R22_CHANGE = $(FLOW_PROJECT)/eco/restart.change
R22_TOP_LAYER = Metal4
ORFS_R22 = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config_r2.mk WORK_HOME=$(R22_BUILD) FLOW_BUILD=$(R22_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS)
R22_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_common.tcl eco1_common.tcl metal_eco.tcl metal_route.tcl metal_load.tcl)

.PHONY: r22-synth r22 r22-finish r22-final

r22-synth: $(R22_SYNTH)/comino_acq.v

$(R22_SYNTH)/comino_acq.v: $(R22_SRC_DIR)/applied $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl
	@mkdir -p $(R22_SYNTH)
	@echo "r22-synth: gatesyn on the 2.2 sources, log in $(R22_SYNTH)/synth.log"
	cd $(FLOW_PROJECT) && gatesyn tools/synth.tcl $(R22_SYNTH) $$(ls $(R22_SRC_DIR)/rtl/*.sv | sort) \
	    > $(R22_SYNTH)/synth.log 2>&1 || { tail -30 $(R22_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(R22_SYNTH)/synth.log
	cp $(FLOW_PROJECT)/constraints/fast.sdc $(R22_SYNTH)/comino_acq.sdc

r22: $(R22_RESULTS)/6_1_fill.odb

$(R22_RESULTS)/6_1_fill.odb: $(R21_RESULTS)/6_final.def $(R22_CHANGE) $(R22_SCRIPTS) $(FLOW_PROJECT)/scripts/metal_route.py
	@mkdir -p $(R22_RESULTS) $(R22_REPORTS)
	rm -f $(R22_REPORTS)/5_4_eco.txt $(R22_RESULTS)/6_* $(R22_RESULTS)/r22_*
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py held $(R21_RESULTS)/6_final.def --out $(R22_RESULTS)/r22_0_held.txt
	$(ORFS_R22) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=r22_1_change \
	    ECO_HELD=$(R22_RESULTS)/r22_0_held.txt \
	    ECO_IN=$(R21_RESULTS)/6_final.odb ECO_OUT=$(R22_RESULTS)/r22_1_change.odb ECO_CHANGE=$(R22_CHANGE) \
	    ECO_DEF=$(R22_RESULTS)/r22_1_change.def ECO_NETS=$(R22_RESULTS)/r22_1_nets.txt \
	    ECO_USED=$(R22_REPORTS)/metal_eco_used.txt > /dev/null \
	    || { tail -20 $(R22_BUILD)/logs/ihp-sg13g2/comino_acq/base/r22_1_change.log; exit 1; }
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py hold $(R22_RESULTS)/r22_1_change.def \
	    $(R22_RESULTS)/r22_1_nets.txt --out $(R22_RESULTS)/r22_2_scratch.def
	$(ORFS_R22) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_route.tcl RUN_LOG_NAME_STEM=r22_2_route \
	    ECO_SCRATCH=$(R22_RESULTS)/r22_2_scratch.def ECO_ROUTED=$(R22_RESULTS)/r22_2_routed.def \
	    ECO_TOP_LAYER=$(R22_TOP_LAYER) > /dev/null \
	    || { tail -20 $(R22_BUILD)/logs/ihp-sg13g2/comino_acq/base/r22_2_route.log; exit 1; }
	$(PYTHON) $(FLOW_PROJECT)/scripts/metal_route.py splice $(R22_RESULTS)/r22_1_change.def \
	    $(R22_RESULTS)/r22_2_routed.def $(R22_RESULTS)/r22_1_nets.txt --held $(R22_RESULTS)/r22_0_held.txt \
	    --drc $(R22_REPORTS)/metal_eco_drc.rpt --out $(R22_RESULTS)/r22_3_spliced.def
	$(ORFS_R22) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/metal_load.tcl RUN_LOG_NAME_STEM=r22_3_load \
	    ECO_SPLICED=$(R22_RESULTS)/r22_3_spliced.def ECO_OUT=$(R22_RESULTS)/6_1_fill.odb.tmp > /dev/null \
	    || { tail -20 $(R22_BUILD)/logs/ihp-sg13g2/comino_acq/base/r22_3_load.log; exit 1; }
	cp $(R21_RESULTS)/6_1_fill.sdc $(R22_RESULTS)/6_1_fill.sdc
	mv $(R22_RESULTS)/6_1_fill.odb.tmp $@
	@cat $(R22_REPORTS)/5_4_eco.txt
	@grep -E "violations|ANT-000" $(R22_BUILD)/logs/ihp-sg13g2/comino_acq/base/r22_2_route.log \
	    $(R22_BUILD)/logs/ihp-sg13g2/comino_acq/base/r22_3_load.log | tail -4

r22-finish: $(R22_RESULTS)/6_final.def

$(R22_RESULTS)/6_final.def: $(R22_RESULTS)/6_1_fill.odb
	$(ORFS_R22) do-6_report do-gds

r22-final: r22-finish
	@mkdir -p $(R22_FINAL)
	cp $(R22_RESULTS)/6_final.def $(R22_FINAL)/comino_acq.def
	cp $(R22_RESULTS)/6_final.gds $(R22_FINAL)/comino_acq.gds
	cp $(R22_RESULTS)/6_final.v $(R22_FINAL)/comino_acq.v
	cp $(R22_REPORTS)/5_4_eco.txt $(R22_FINAL)/eco.txt
	cp $(R22_REPORTS)/metal_eco_used.txt $(R22_FINAL)/used.txt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) layout-image FLOW_FINAL=$(R22_FINAL)
	@ls -l $(R22_FINAL)

