# Comino-ACQ build

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/comino_acq.toml
SIGNOFF_OUT = build/signoff

.PHONY: cases-eco1 eco1-sources eco1-bench eco1-mutants check-gating check-gating-final scan-shift-placed signoff-excerpt unit-picture all picture own-checks check-size idle-power cases bench mutants early placed-check sources clock-switch four-state scan-shift ci signoff clean

# The hand-off views need the sign-off run of the same layout: make signoff
# writes them after it.
all: final

include tools/flow.mk

# Regenerate the test inputs from the reference model
cases:
	$(PYTHON) model/gen_cases.py --taps 26 --out tests/cases

# Testbench on the RTL, with the lock and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Coverage and mutants on the RTL
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# Clock switch both ways during one dwell, in Icarus
clock-switch:
	tests/clock_switch/run.sh

# No unknown control output after reset, in four states
four-state:
	tests/four_state/run.sh

# Shift patterns through every scan chain of a netlist or placed DEF
SCAN_NETLIST ?= build/flow/final/comino_acq.v

scan-shift:
	$(PYTHON) tests/scan_shift/run.py $(SCAN_NETLIST)

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Legal macros, placement and a connected grid on the placed design
PLACED_DIR = build/flow/placed

placed-check: place
	mkdir -p $(PLACED_DIR)
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DIR)/comino_acq.def
	signoff run $(SIGNOFF_CONFIG) -D layout=$(PLACED_DIR) --only placement,macros,grid --out $(SIGNOFF_OUT)/placed

# Scan shift on the placed design, ahead of any layout stage that CI skips
scan-shift-placed: place
	$(PYTHON) tests/scan_shift/run.py $(FLOW_RESULTS)/3_place.def

# The test command: every CI step in turn, counted, so that one failure
# does not hide the next
CI_STEPS = mutants flow-ci check-size check-gating early placed-check scan-shift-placed clock-switch four-state

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Feed points of the grid where the chip's TopMetal2 straps cross it
sources:
	$(PYTHON) scripts/power_sources.py build/flow/final/comino_acq.def signoff/comino_acq.sources.toml

# Small layout picture for the README, from the flow's picture
picture: final
	convert build/flow/final/layout.png -resize 600x -colors 64 doc/layout.png

# Every check of the sign-off command on the routed design, then the
# project's own scripts on the same layout (SIGNOFF_FLAGS="--release --record"
# for a release run)
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) signoff-excerpt || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Worst paths of each mode and the router's congestion, for the run record
signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/full $(FLOW_BUILD)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/excerpt.txt

# Placement coloured by unit, with each unit's cell count and centre
unit-picture: place
	@mkdir -p $(FLOW_BUILD)/final
	$(PYTHON) scripts/unit_picture.py $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/final/units.png \
	    --table $(FLOW_BUILD)/final/units.txt

own-checks: final
	$(MAKE) check-size check-gating-final check-floorplan clock-check scan-shift clock-switch four-state idle-power

# Idle against search power on the routed netlist, typical corner
IDLE_POWER_SPEF ?=

idle-power: final
	$(PYTHON) scripts/idle_power.py --netlist build/flow/final/comino_acq.v --def build/flow/final/comino_acq.def \
	    $(if $(IDLE_POWER_SPEF),--spef $(IDLE_POWER_SPEF))

# Flops behind clock gates and flops that still hold by a multiplexer
GATING_NETLIST ?= build/flow/synth/comino_acq.v

check-gating: synth
	$(PYTHON) scripts/check_gating.py $(GATING_NETLIST)

check-gating-final: final
	$(PYTHON) scripts/check_gating.py build/flow/final/comino_acq.v

# Synthesized cell count against the planned 31,000
check-size: synth
	$(PYTHON) scripts/check_size.py build/flow/synth/comino_acq.v

# Revision 1.1: a copy of the frozen RTL and testbench under build/, with
# the patches of eco/ applied. A patch that no longer applies exactly fails.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_CONFIG = signoff/comino_acq_eco1.toml
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)

eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1-sources: applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Regenerate the test inputs that only the revision 1.1 testbench reads
cases-eco1:
	$(PYTHON) model/gen_cases.py --taps 26 --revision 1.1 --out tests/cases/rev1_1

# Revision 1.1 testbench on the patched RTL, with the lock and design checks
eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

# Coverage and mutants on the patched RTL
eco1-mutants: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_mutants

clean:
	rm -rf build/flow build/signoff
