# Synthesis and layout targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS ?= 8
SYNTH_SOURCES ?= $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
SYNTH_DIR = $(FLOW_BUILD)/synth
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/comino_acq/base

# The stock flow runs on laypnr from the synthesized netlist; -o keeps it
# from synthesizing again.
FLOW_LAYPNR := $(shell command -v laypnr)
ORFS = test -n "$(FLOW_LAYPNR)" || { echo "flow: laypnr is not installed"; exit 1; }; \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
    OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts-trial flow-ci eqcheck check-floorplan flow-clean

# Synthesis with gatesyn
synth: $(SYNTH_DIR)/comino_acq.v

$(SYNTH_DIR)/comino_acq.v: $(SYNTH_SOURCES) $(FLOW_PROJECT)/constraints/fast.sdc $(FLOW_PROJECT)/tools/synth.tcl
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

# Trial clock tree on the placed design, timed in both switch positions
cts-trial: place
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_fast CLOCK_MODE=fast
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_slow CLOCK_MODE=slow

# Floorplan and scan targets on the placed design
check-floorplan: place
	cd $(FLOW_PROJECT) && CHECK_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL, by eqcheck
eqcheck: place
	cd $(FLOW_PROJECT) && tools/eqcheck.sh $(FLOW_BUILD)

# What CI runs: synthesis, placement and the checks on them
flow-ci: check-floorplan eqcheck

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports \
	    $(SYNTH_DIR) $(FLOW_BUILD)/eqcheck
