# Comino-ACQ build

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/comino_acq.toml
SIGNOFF_OUT = build/signoff

.PHONY: report-figures signoff-releases signoff-r2-lane r22-sources r22-bench r22-mutants r22-signoff r22-own-checks r22-views r21-signoff r21-own-checks r21-views r21m-signoff r21m-own-checks check-spares r21-sources r21-bench r21-mutants r21m-sources r21m-bench r2-sources cases-r2 r2-bench r2-mutants r2-signoff r2-own-checks r2-views r2-check-size r2-check-gating r2-clock-switch r2-four-state r2-early r2-placed-check r2-scan-shift-placed eco1-signoff cases-eco1 eco1-sources eco1-bench eco1-mutants eco1-views eco1-own-checks own-checks-run check-gating check-gating-final scan-shift-placed signoff-excerpt unit-picture all picture own-checks check-size idle-power cases bench mutants early placed-check sources clock-switch four-state scan-shift ci signoff clean check-docs

# The hand-off views need the sign-off run of the same layout: make signoff
# writes them after it.
all: final eco1-final r2-final r21-final r22-final

include tools/flow.mk

# Inputs of the project's own checks, those of release 1.0 unless set
# otherwise. OWN_SYNTH_STAGE and OWN_FINAL_STAGE name the targets that build
# them; eco1-own-checks leaves them empty, so that a missing input fails its
# check.
OWN_RTL_DIR ?= rtl
OWN_BENCH ?= tb/comino_acq_tb.sv
OWN_SYNTH ?= build/flow/synth/comino_acq.v
OWN_NETLIST ?= build/flow/final/comino_acq.v
OWN_DEF ?= build/flow/final/comino_acq.def
OWN_OUT ?= build
OWN_SYNTH_STAGE ?= synth
OWN_FINAL_STAGE ?= final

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
	RTL_DIR=$(abspath $(OWN_RTL_DIR)) CLOCK_SWITCH_BUILD=$(abspath $(OWN_OUT))/clock_switch tests/clock_switch/run.sh

# Gate-level clock switch
# The same run on a routed netlist, with SDF delays from the parasitics of
# that layout's sign-off run at the slow and fast corners. GLS_SPEF_DIR is the
# run's parasitics folder. Revision 2.0 is the default.
GLS_NETLIST ?= build/r2/flow/final/comino_acq.v
GLS_SPEF_DIR ?= $(SIGNOFF_OUT)/r2_full/parasitics
GLS_OUT ?= build/gls/r2

.PHONY: clock-switch-gates
clock-switch-gates:
	$(MAKE) --no-print-directory gate-sdf GATE_SDF_NETLIST=$(abspath $(GLS_NETLIST)) \
	    GATE_SDF_PARASITICS=$(abspath $(GLS_SPEF_DIR)) GATE_SDF_DIR=$(abspath $(GLS_OUT))/sdf
	$(PYTHON) tests/clock_switch/run_routed.py $(GLS_NETLIST) $(GLS_OUT)/sdf $(GLS_OUT)

# No unknown control output after reset, in four states
four-state:
	RTL_DIR=$(abspath $(OWN_RTL_DIR)) FOUR_STATE_BUILD=$(abspath $(OWN_OUT))/four_state tests/four_state/run.sh

# Shift patterns through every scan chain of a netlist or placed DEF
SCAN_NETLIST ?= $(OWN_NETLIST)

scan-shift:
	SCAN_SHIFT_BUILD=$(abspath $(OWN_OUT))/scan_shift $(PYTHON) tests/scan_shift/run.py $(SCAN_NETLIST)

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

# Citations, paths and make targets named in the documents
check-docs:
	$(PYTHON) scripts/check_docs.py

# The test command: every CI step in turn, counted, so that one failure
# does not hide the next
# Revision 2.0 is the last layout with a placement of its own; 1.0 and 1.1
# keep only their bench runs here, since make signoff rebuilds and signs off
# both. Revisions 2.1 and 2.2 add their patched sources with the lock,
# design and bench checks, and 2.2 its coverage and mutants.
CI_STEPS = check-docs bench eco1-bench r2-mutants r21-bench r22-mutants r2-flow-ci r2-check-size r2-check-gating r2-early \
    r2-placed-check r2-scan-shift-placed r2-clock-switch r2-four-state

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

# Small layout picture for the README, of the revision 2.2 layout with its
# spare clusters marked, those that the change uses in red
picture: r22-final
	cd build/r22/final && QT_QPA_PLATFORM=offscreen FINAL_DIR=$(CURDIR)/build/r22/final IMAGE_FILE=$(CURDIR)/build/r22/final/die.png \
	    openroad -no_init -exit $(CURDIR)/flow/spare_image.tcl > spare_image.log 2>&1 || { tail -20 spare_image.log; exit 1; }
	$(PYTHON) scripts/spare_picture.py build/r22/final/die.png build/r22/final/comino_acq.def doc/layout.png \
	    --used build/r22/final/used.txt

# Every check of the sign-off command on the routed design, then the
# project's own scripts on the same layout (SIGNOFF_FLAGS="--release --record"
# for a release run). Each run's lines go to a log beside its folder, printed
# when it ends, since the runs of 1.0 and 2.0 may run side by side.
SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_CONFIG = signoff/comino_acq_eco1.toml

signoff:
	$(MAKE) --no-print-directory final eco1-final r2-final r21-synth r21-final r22-synth r22-final
	status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-releases signoff-r2-lane || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED, see the lines above"; fi; \
	exit $$status

# Release 1.0 and its ECO revision 1.1, one after the other, and beside them
# with SIGNOFF_JOBS=2 revision 2.0, its base-layer revision 2.1 and the
# metal-only revision 2.2, one after the other; 2.0 only reads the 1.0
# layout's final DEF. The five layouts are built first, one after the other,
# since each revision starts from the layout before it.
SIGNOFF_JOBS ?= 1

signoff-r2-lane: r2-final r21-final r22-final
	status=0; \
	$(MAKE) --no-print-directory r2-signoff || status=1; \
	$(MAKE) --no-print-directory r21-signoff || status=1; \
	$(MAKE) --no-print-directory r22-signoff || status=1; \
	exit $$status

signoff-releases: final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/full.log; \
	$(MAKE) signoff-excerpt || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	exit $$status

# Revision 1.1 from the 1.0 layout: the ECO stage, the sign-off command on
# its configuration, then the same own checks and views as for 1.0
eco1-signoff: eco1-sources eco1-final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco1_full > $(SIGNOFF_OUT)/eco1_full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/eco1_full.log; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/eco1_full $(FLOW_BUILD)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/eco1_excerpt.txt || status=1; \
	$(MAKE) eco1-paths || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) eco1-views || status=1; \
	exit $$status

# Worst paths of each mode and the router's congestion, for the run record
signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/full $(FLOW_BUILD)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/excerpt.txt

# Figures and console lines of each sign-off run in build/signoff for runs/,
# with the build folder shortened to build/; RECORD_RUN and RECORD_COMMIT
# name the run and the commit that it signed off
RECORD_DIR ?= runs
REPORT_RUNS = full: eco1_full:eco1_ r2_full:r2_ r21_full:r21_ r21m_full:r21_metal_ r22_full:r22_

report-figures:
	@test -n "$(RECORD_RUN)" && test -n "$(RECORD_COMMIT)" || { echo "report-figures: FAIL: set RECORD_RUN and RECORD_COMMIT"; exit 1; }
	status=0; found=0; root=$$(cd build && pwd -P); \
	for pair in $(REPORT_RUNS); do \
	    run=$${pair%%:*}; name=signoff_$${pair#*:}; \
	    if [ ! -f $(SIGNOFF_OUT)/$$run/report.json ]; then echo "report-figures: no run in $(SIGNOFF_OUT)/$$run, left out"; continue; fi; \
	    found=1; \
	    $(PYTHON) scripts/report_figures.py $(SIGNOFF_OUT)/$$run/report.json $(RECORD_DIR)/$${name}figures.json \
	        --run $(RECORD_RUN) --commit $(RECORD_COMMIT) --build-root $$root || status=1; \
	    $(PYTHON) scripts/report_figures.py $(SIGNOFF_OUT)/$$run.log $(RECORD_DIR)/$${name}report.txt \
	        --build-root $$root || status=1; \
	done; \
	[ $$found = 1 ] || { echo "report-figures: FAIL: no sign-off run in $(SIGNOFF_OUT)"; status=1; }; \
	exit $$status

# Placement coloured by unit, with each unit's cell count and centre
unit-picture: place
	@mkdir -p $(FLOW_BUILD)/final
	$(PYTHON) scripts/unit_picture.py $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/final/units.png \
	    --table $(FLOW_BUILD)/final/units.txt

# The project's own checks on the routed design, each run whatever the
# others give, and counted. The layout is built once, ahead of them.
OWN_CHECKS = check-size check-gating check-gating-final check-floorplan clock-check scan-shift clock-switch four-state idle-power

own-checks: final
	$(MAKE) --no-print-directory own-checks-run OWN_SYNTH_STAGE= OWN_FINAL_STAGE= FLOORPLAN_STAGE= CLOCK_CHECK_STAGE=

# A failed check is a listed miss only where OWN_PENDING holds a row with
# the key OWN_NAME/CHECK/FIGURE for each figure that the check names in a
# line ending in "FAIL FIGURE", and where it printed no other FAIL line. Any
# other failure of that check still fails the run. A row whose figure did not
# fail, and a row with no figure, fail the run until they are removed. Each
# check's output is kept in OWN_OUT/own_checks.
OWN_NAME ?= comino_acq
OWN_PENDING ?= signoff/pending

own-checks-run:
	@passed=0; failures=""; listed=""; mkdir -p $(OWN_OUT)/own_checks; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    log=$(OWN_OUT)/own_checks/$$check.log; \
	    { PYTHONUNBUFFERED=1 $(MAKE) --no-print-directory $$check; echo $$? > $$log.status; } 2>&1 | tee $$log; \
	    awk -v key="$(OWN_NAME)/$$check" -v status="$$(cat $$log.status)" -v pending="$(or $(wildcard $(OWN_PENDING)),/dev/null)" \
	        -v check="$$check" -v file="$(OWN_PENDING)" ' \
	        FILENAME == pending && $$1 == key { bare = 1; next } \
	        FILENAME == pending && index($$1, key "/") == 1 { \
	            figure = substr($$1, length(key) + 2); $$1 = ""; sub(/^ +/, ""); row[figure] = $$0; rows++; next } \
	        FILENAME == pending { next } \
	        /(^|[^A-Za-z])FAIL(ED)?([^A-Za-z]|$$)/ { \
	            if (match($$0, /FAIL [a-z][a-z0-9_]*$$/)) { named[substr($$0, RSTART + 5)] = 1; naming++ } else unnamed++ } \
	        END { \
	            if (bare) { print "own-checks: " check ": the row " key " in " file " names no figure"; exit 1 } \
	            if (status == 0) { \
	                if (!rows) exit 0; \
	                for (figure in row) print "own-checks: " check " passed, but " file " lists " key "/" figure ": remove the row"; \
	                exit 1 } \
	            if (!rows) exit 1; \
	            problem = 0; \
	            if (!naming) { print "own-checks: " check ": no FAIL line names a figure"; problem = 1 } \
	            if (unnamed) { print "own-checks: " check ": " unnamed " FAIL lines name no figure"; problem = 1 } \
	            for (figure in named) if (!(figure in row)) { print "own-checks: " check ": figure " figure " failed and is not listed"; problem = 1; } \
	            for (figure in row) if (!(figure in named)) { print "own-checks: " check ": " file " lists " key "/" figure ", which did not fail: remove the row"; problem = 1 } \
	            if (problem) exit 1; \
	            for (figure in row) print "own-checks: " check " listed miss " figure ": " row[figure]; \
	            exit 2 }' $(or $(wildcard $(OWN_PENDING)),/dev/null) $$log; \
	    case $$? in \
	        0) passed=$$((passed + 1)); echo "own-checks: $$check passed";; \
	        2) listed="$$listed $$check";; \
	        *) failures="$$failures $$check"; echo "own-checks: $$check FAILED";; \
	    esac; \
	done; \
	echo "own-checks: $(OWN_NAME): $$passed of $(words $(OWN_CHECKS)) passed$${listed:+, listed miss:$$listed}$${failures:+, failed:$$failures}"; \
	[ -z "$$failures" ]

# Idle against search power on the routed netlist, typical corner
IDLE_POWER_SPEF ?=

idle-power: $(OWN_FINAL_STAGE)
	$(PYTHON) scripts/idle_power.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --bench $(OWN_BENCH) \
	    --out $(OWN_OUT)/idle_power $(if $(IDLE_POWER_SPEF),--spef $(IDLE_POWER_SPEF))

# Flops behind clock gates and flops that still hold by a multiplexer
GATING_NETLIST ?= $(OWN_SYNTH)

check-gating: $(OWN_SYNTH_STAGE)
	$(PYTHON) scripts/check_gating.py $(GATING_NETLIST)

check-gating-final: $(OWN_FINAL_STAGE)
	$(PYTHON) scripts/check_gating.py $(OWN_NETLIST)

# Synthesized cell count against the planned 31,000
check-size: $(OWN_SYNTH_STAGE)
	$(PYTHON) scripts/check_size.py $(OWN_SYNTH)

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

# Hand-off views of revision 1.1, by the recipe of make views, from the
# revision's final database and its sign-off run. The revision has no
# placement stage of its own, so its scan netlist and chain description come
# from the final database too, and the chain comparison of the recipe then
# only checks that database against itself; the trace in the final DEF and
# the netlist comparison with sign-off's export check them apart from it.
# VIEWS_FROM names the build folder that the layouts and sign-off runs of
# eco1-views, r2-views and r21-views are read from, and VIEWS_TO the one
# that their views are written to.
VIEWS_FROM ?= $(CURDIR)/build
VIEWS_TO ?= $(CURDIR)/build
ECO1_VIEWS_RESULTS = $(VIEWS_FROM)/eco1/results/ihp-sg13g2/comino_acq/base

eco1-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_TARGET= \
	    VIEWS_RESULTS=$(ECO1_VIEWS_RESULTS) VIEWS_SCAN_DB=$(ECO1_VIEWS_RESULTS)/6_final.odb \
	    VIEWS_DIR=$(VIEWS_TO)/eco1/final/views VIEWS_LOGS=$(VIEWS_TO)/eco1/final/views_logs \
	    VIEWS_SIGNOFF=$(VIEWS_FROM)/signoff/eco1_full VIEWS_SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	    VIEWS_LABEL="of revision 1.1 with DEF sha256 $$(sha256sum $(ECO1_VIEWS_RESULTS)/6_final.def 2>/dev/null | cut -c1-12)"

# The project's own checks on revision 1.1: the patched RTL and bench, the
# synthesized netlist and the layout of the ECO stage. The floorplan check
# reads the final DEF, as there is no placed one. The clock check takes the
# parasitics of the revision's sign-off run.
ECO1_CHECKS = $(ECO1)/checks

eco1-own-checks: eco1-final
	$(MAKE) --no-print-directory own-checks-run OWN_NAME=comino_acq_eco1 \
	    OWN_RTL_DIR=$(ECO1_SRC)/rtl OWN_BENCH=$(ECO1_SRC)/tb/comino_acq_tb.sv \
	    OWN_SYNTH=$(ECO1)/synth/comino_acq.v OWN_NETLIST=$(ECO1)/final/comino_acq.v \
	    OWN_DEF=$(ECO1)/final/comino_acq.def OWN_OUT=$(ECO1_CHECKS) OWN_SYNTH_STAGE= OWN_FINAL_STAGE= \
	    FLOORPLAN_DEF=$(abspath $(ECO1)/final/comino_acq.def) FLOORPLAN_STAGE= \
	    CLOCK_CHECK_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_CHECK_DEF=$(ECO1_RESULTS)/6_final.def \
	    CLOCK_CHECK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/eco1_full) \
	    CLOCK_CHECK_DIR=$(abspath $(ECO1_CHECKS))/clock_check CLOCK_CHECK_STAGE=

# Revision 2.0: the revision 1.1 sources with the tap count of the trial
# syntheses, in a copy under build/, laid out anew. A patch that no longer
# applies exactly fails.
R2 = build/r2
R2_SRC = $(R2)/src
R2_CONFIG = signoff/comino_acq_r2.toml
R2_TAPS = 32
R2_PATCHES = eco/rtl.patch eco/tb.patch eco/taps.patch $(wildcard eco/tb_taps.patch)

r2-sources: $(R2_SRC)/applied

$(R2_SRC)/applied: $(R2_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	for patch in $(R2_PATCHES); do \
	    echo "r2-sources: applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(R2_SRC) < $$patch || exit 1; \
	done
	touch $@

# Regenerate the test inputs of revision 2.0, those of 1.0 and the block
# count case of 1.1, at its tap count
cases-r2:
	$(PYTHON) model/gen_cases.py --taps $(R2_TAPS) --out tests/cases/taps$(R2_TAPS)
	$(PYTHON) model/gen_cases.py --taps $(R2_TAPS) --revision 1.1 --out tests/cases/taps$(R2_TAPS)/rev1_1

# Revision 2.0 testbench on the patched RTL, with the lock and design checks
r2-bench: r2-sources
	signoff run $(R2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/r2_bench

# Coverage and mutants on the patched RTL
r2-mutants: r2-sources
	signoff run $(R2_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/r2_mutants

# Revision 2.0 from its own layout: the sign-off command on its
# configuration, then the same own checks and views as for 1.0
R2_FLOW_DIR = $(R2)/flow
R2_RESULTS_DIR = $(R2_FLOW_DIR)/results/ihp-sg13g2/comino_acq/base
R2_CHECKS = $(R2)/checks

r2-signoff: r2-sources r2-final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(R2_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r2_full > $(SIGNOFF_OUT)/r2_full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/r2_full.log; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/r2_full $(R2_FLOW_DIR)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/r2_excerpt.txt || status=1; \
	$(MAKE) r2-own-checks || status=1; \
	$(MAKE) r2-views || status=1; \
	exit $$status

# The project's own checks on revision 2.0: the patched RTL and bench, its
# synthesized netlist, placed design and routed layout, and the parasitics
# of its sign-off run
r2-own-checks: r2-final
	$(MAKE) --no-print-directory own-checks-run OWN_NAME=comino_acq_r2 \
	    OWN_RTL_DIR=$(R2_SRC)/rtl OWN_BENCH=$(R2_SRC)/tb/comino_acq_tb.sv \
	    OWN_SYNTH=$(R2_FLOW_DIR)/synth/comino_acq.v OWN_NETLIST=$(R2_FLOW_DIR)/final/comino_acq.v \
	    OWN_DEF=$(R2_FLOW_DIR)/final/comino_acq.def OWN_OUT=$(R2_CHECKS) OWN_SYNTH_STAGE= OWN_FINAL_STAGE= \
	    FLOORPLAN_DEF=$(abspath $(R2_RESULTS_DIR))/3_place.def FLOORPLAN_STAGE= \
	    CLOCK_CHECK_DB=$(abspath $(R2_RESULTS_DIR))/6_final.odb CLOCK_CHECK_DEF=$(abspath $(R2_RESULTS_DIR))/6_final.def \
	    CLOCK_CHECK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/r2_full) \
	    CLOCK_CHECK_DIR=$(abspath $(R2_CHECKS))/clock_check CLOCK_CHECK_STAGE=

# Hand-off views of revision 2.0, by the recipe of make views
R2_VIEWS_RESULTS = $(VIEWS_FROM)/r2/flow/results/ihp-sg13g2/comino_acq/base

r2-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_TARGET= \
	    VIEWS_RESULTS=$(R2_VIEWS_RESULTS) VIEWS_SCAN_DB=$(R2_VIEWS_RESULTS)/3_3_place_gp.odb \
	    VIEWS_DIR=$(VIEWS_TO)/r2/flow/final/views VIEWS_LOGS=$(VIEWS_TO)/r2/flow/final/views_logs \
	    VIEWS_SIGNOFF=$(VIEWS_FROM)/signoff/r2_full VIEWS_SIGNOFF_CONFIG=$(R2_CONFIG) \
	    VIEWS_LABEL="of revision 2.0 with DEF sha256 $$(sha256sum $(R2_VIEWS_RESULTS)/6_final.def 2>/dev/null | cut -c1-12)"

# Revision 2.0 in CI: the same checks as those of 1.0 above, on its patched
# RTL, synthesis and placed design
R2_PLACED = $(R2)/flow/placed
R2_PLACE_DEF = $(R2)/flow/results/ihp-sg13g2/comino_acq/base/3_place.def
R2_CHECK_VARS = OWN_RTL_DIR=$(R2_SRC)/rtl OWN_SYNTH=$(R2)/flow/synth/comino_acq.v OWN_OUT=$(R2_CHECKS) OWN_SYNTH_STAGE=

r2-check-size r2-check-gating: r2-synth
	$(MAKE) --no-print-directory $(patsubst r2-%,%,$@) $(R2_CHECK_VARS)

r2-clock-switch r2-four-state: r2-sources
	$(MAKE) --no-print-directory $(patsubst r2-%,%,$@) $(R2_CHECK_VARS)

r2-early: r2-place
	signoff run $(R2_CONFIG) --early $(R2_PLACE_DEF) --out $(SIGNOFF_OUT)/r2_early

r2-placed-check: r2-place
	mkdir -p $(R2_PLACED)
	cp $(R2_PLACE_DEF) $(R2_PLACED)/comino_acq.def
	signoff run $(R2_CONFIG) -D layout=$(R2_PLACED) --only placement,macros,grid --out $(SIGNOFF_OUT)/r2_placed

r2-scan-shift-placed: r2-place
	SCAN_SHIFT_BUILD=$(abspath $(R2_CHECKS))/scan_shift_placed $(PYTHON) tests/scan_shift/run.py $(R2_PLACE_DEF)

# Revision 2.1: the revision 2.0 sources with the stepping field, and the
# rehearsal of a metal-only fix on top of them, each in a copy under build/.
# A patch that no longer applies exactly fails.
R21 = build/r21
R21_SRC = $(R21)/src
R21_CONFIG = signoff/comino_acq_r21.toml
R21_PATCHES = $(R2_PATCHES) eco/stepping.patch eco/tb_stepping.patch eco/tb_irq_edges.patch
R21M = build/r21m
R21M_SRC = $(R21M)/src
R21M_CONFIG = signoff/comino_acq_r21_metal.toml
R21M_PATCHES = $(R21_PATCHES) eco/rehearsal.patch eco/tb_rehearsal.patch

r21-sources: $(R21_SRC)/applied

$(R21_SRC)/applied: $(R21_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r rtl tb $(R21_SRC)/
	for patch in $(R21_PATCHES); do \
	    echo "r21-sources: applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(R21_SRC) < $$patch || exit 1; \
	done
	touch $@

# Revision 2.1 testbench on the patched RTL, with the lock and design checks
r21-bench: r21-sources
	signoff run $(R21_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/r21_bench

# Coverage and mutants on the patched RTL
r21-mutants: r21-sources
	signoff run $(R21_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/r21_mutants

# Sources of the rehearsal, which is not released and which neither make
# nor CI runs since revision 2.2 took its place
r21m-sources: $(R21M_SRC)/applied

$(R21M_SRC)/applied: $(R21M_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(R21M_SRC)
	mkdir -p $(R21M_SRC)
	cp -r rtl tb $(R21M_SRC)/
	for patch in $(R21M_PATCHES); do \
	    echo "r21m-sources: applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(R21M_SRC) < $$patch || exit 1; \
	done
	touch $@

# Rehearsal testbench on its patched RTL, with the lock and design checks
r21m-bench: r21m-sources
	signoff run $(R21M_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/r21m_bench

# Revision 2.1 from its base-layer stage on the 2.0 layout: the sign-off
# command on its configuration, then the own checks of 2.0 with the spare
# check and the clock switch at gate level, and the views with the spare list.
# Revision 2.1 and its rehearsal have no placement of their own: the
# floorplan check reads the 2.0 placed design, whose cells sign-off's frozen
# check holds in place, and the spare check covers what the stage adds.
R21_FLOW_DIR = $(R21)/flow
R21_RESULTS_DIR = $(R21_FLOW_DIR)/results/ihp-sg13g2/comino_acq/base
R21_CHECKS = $(R21)/checks
R21_CLUSTERS = 74
R21_OWN_CHECKS = $(OWN_CHECKS) check-spares clock-switch-gates

r21-signoff: r21-sources r21-synth r21-final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(R21_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r21_full > $(SIGNOFF_OUT)/r21_full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/r21_full.log; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/r21_full $(R2_FLOW_DIR)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/r21_excerpt.txt || status=1; \
	$(MAKE) r21-own-checks || status=1; \
	$(MAKE) r21-views || status=1; \
	exit $$status

r21-own-checks: r21-final
	$(MAKE) --no-print-directory own-checks-run OWN_NAME=comino_acq_r21 OWN_CHECKS="$(R21_OWN_CHECKS)" \
	    OWN_RTL_DIR=$(R21_SRC)/rtl OWN_BENCH=$(R21_SRC)/tb/comino_acq_tb.sv \
	    OWN_SYNTH=$(R21)/synth/comino_acq.v OWN_NETLIST=$(R21)/final/comino_acq.v \
	    OWN_DEF=$(R21)/final/comino_acq.def OWN_OUT=$(R21_CHECKS) OWN_SYNTH_STAGE= OWN_FINAL_STAGE= \
	    FLOORPLAN_DEF=$(abspath $(R2_RESULTS_DIR))/3_place.def FLOORPLAN_STAGE= \
	    CLOCK_CHECK_DB=$(abspath $(R21_RESULTS_DIR))/6_final.odb CLOCK_CHECK_DEF=$(abspath $(R21_RESULTS_DIR))/6_final.def \
	    CLOCK_CHECK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/r21_full) \
	    CLOCK_CHECK_DIR=$(abspath $(R21_CHECKS))/clock_check CLOCK_CHECK_STAGE= \
	    SPARE_CLUSTERS=$(R21_CLUSTERS) SPARE_STEPPING=1 \
	    GLS_NETLIST=$(R21)/final/comino_acq.v GLS_SPEF_DIR=$(SIGNOFF_OUT)/r21_full/parasitics \
	    GLS_OUT=$(R21_CHECKS)/clock_switch_gates

# Hand-off views of revision 2.1, by the recipe of make views, and the list
# of spare cells for the chip's metal-only fixes. The list is checked against
# the DEF that sign-off read, with the 2.0 layout that the stage started from.
R21_VIEWS_RESULTS = $(VIEWS_FROM)/r21/flow/results/ihp-sg13g2/comino_acq/base
R21_VIEWS_DIR = $(VIEWS_TO)/r21/final/views

r21-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_TARGET= \
	    VIEWS_RESULTS=$(R21_VIEWS_RESULTS) VIEWS_SCAN_DB=$(R21_VIEWS_RESULTS)/6_final.odb \
	    VIEWS_DIR=$(R21_VIEWS_DIR) VIEWS_LOGS=$(VIEWS_TO)/r21/final/views_logs \
	    VIEWS_SIGNOFF=$(VIEWS_FROM)/signoff/r21_full VIEWS_SIGNOFF_CONFIG=$(R21_CONFIG) \
	    VIEWS_LABEL="of revision 2.1 with DEF sha256 $$(sha256sum $(R21_VIEWS_RESULTS)/6_final.def 2>/dev/null | cut -c1-12)"
	$(PYTHON) scripts/signoff_layout.py $(VIEWS_FROM)/signoff/r21_full $(VIEWS_FROM)/r21/final/comino_acq.def --config $(R21_CONFIG)
	$(PYTHON) scripts/spare_list.py $(VIEWS_FROM)/r21/final/comino_acq.def --out $(R21_VIEWS_DIR)/comino_acq_spares.csv
	$(PYTHON) scripts/check_views.py --spares $(R21_VIEWS_DIR)/comino_acq_spares.csv \
	    --def $(VIEWS_FROM)/r21/final/comino_acq.def --start $(VIEWS_FROM)/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def \
	    --clusters $(R21_CLUSTERS)

# The rehearsal of a metal-only revision, outside make and CI: its stage on
# the 2.1 layout, the sign-off command, and the own checks of 2.1 with the
# spares that the change file uses
R21M_FLOW_DIR = $(R21M)/flow
R21M_RESULTS_DIR = $(R21M_FLOW_DIR)/results/ihp-sg13g2/comino_acq/base
R21M_CHECKS = $(R21M)/checks
R21M_OWN_CHECKS = $(OWN_CHECKS) check-spares

r21m-signoff: r21m-sources r21m-synth r21m-final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(R21M_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r21m_full > $(SIGNOFF_OUT)/r21m_full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/r21m_full.log; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/r21m_full $(R2_FLOW_DIR)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/r21m_excerpt.txt || status=1; \
	$(MAKE) r21m-own-checks || status=1; \
	exit $$status

r21m-own-checks: r21m-final
	$(MAKE) --no-print-directory own-checks-run OWN_NAME=comino_acq_r21_metal OWN_CHECKS="$(R21M_OWN_CHECKS)" \
	    OWN_RTL_DIR=$(R21M_SRC)/rtl OWN_BENCH=$(R21M_SRC)/tb/comino_acq_tb.sv \
	    OWN_SYNTH=$(R21M)/synth/comino_acq.v OWN_NETLIST=$(R21M)/final/comino_acq.v \
	    OWN_DEF=$(R21M)/final/comino_acq.def OWN_OUT=$(R21M_CHECKS) OWN_SYNTH_STAGE= OWN_FINAL_STAGE= \
	    FLOORPLAN_DEF=$(abspath $(R2_RESULTS_DIR))/3_place.def FLOORPLAN_STAGE= \
	    CLOCK_CHECK_DB=$(abspath $(R21M_RESULTS_DIR))/6_final.odb CLOCK_CHECK_DEF=$(abspath $(R21M_RESULTS_DIR))/6_final.def \
	    CLOCK_CHECK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/r21m_full) \
	    CLOCK_CHECK_DIR=$(abspath $(R21M_CHECKS))/clock_check CLOCK_CHECK_STAGE= \
	    SPARE_CLUSTERS=$(R21_CLUSTERS) SPARE_STEPPING=2 SPARE_USED=$(R21M)/final/used.txt

# Revision 2.2: the 2.1 sources with the scheduler's restart mended, in a
# copy under build/, and its metal-only stage on the 2.1 layout
R22 = build/r22
R22_SRC = $(R22)/src
R22_CONFIG = signoff/comino_acq_r22.toml
R22_PATCHES = $(R21_PATCHES) eco/restart.patch eco/tb_restart.patch

r22-sources: $(R22_SRC)/applied

$(R22_SRC)/applied: $(R22_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl tb $(R22_SRC)/
	for patch in $(R22_PATCHES); do \
	    echo "r22-sources: applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(R22_SRC) < $$patch || exit 1; \
	done
	touch $@

# Revision 2.2 testbench on its patched RTL, with the lock and design checks
r22-bench: r22-sources
	signoff run $(R22_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/r22_bench

# Coverage and mutants on the patched RTL
r22-mutants: r22-sources
	signoff run $(R22_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/r22_mutants

# The sign-off command on revision 2.2, then the own checks of 2.1 with the
# spares that the change file uses, and the views with the spare list
R22_FLOW_DIR = $(R22)/flow
R22_RESULTS_DIR = $(R22_FLOW_DIR)/results/ihp-sg13g2/comino_acq/base
R22_CHECKS = $(R22)/checks

r22-signoff: r22-sources r22-synth r22-final
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(R22_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r22_full > $(SIGNOFF_OUT)/r22_full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/r22_full.log; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/r22_full $(R2_FLOW_DIR)/logs/ihp-sg13g2/comino_acq/base/5_1_grt.log \
	    $(SIGNOFF_OUT)/r22_excerpt.txt || status=1; \
	$(MAKE) r22-own-checks || status=1; \
	$(MAKE) r22-views || status=1; \
	exit $$status

r22-own-checks: r22-final
	$(MAKE) --no-print-directory own-checks-run OWN_NAME=comino_acq_r22 OWN_CHECKS="$(R21_OWN_CHECKS)" \
	    OWN_RTL_DIR=$(R22_SRC)/rtl OWN_BENCH=$(R22_SRC)/tb/comino_acq_tb.sv \
	    OWN_SYNTH=$(R22)/synth/comino_acq.v OWN_NETLIST=$(R22)/final/comino_acq.v \
	    OWN_DEF=$(R22)/final/comino_acq.def OWN_OUT=$(R22_CHECKS) OWN_SYNTH_STAGE= OWN_FINAL_STAGE= \
	    FLOORPLAN_DEF=$(abspath $(R2_RESULTS_DIR))/3_place.def FLOORPLAN_STAGE= \
	    CLOCK_CHECK_DB=$(abspath $(R22_RESULTS_DIR))/6_final.odb CLOCK_CHECK_DEF=$(abspath $(R22_RESULTS_DIR))/6_final.def \
	    CLOCK_CHECK_SIGNOFF=$(abspath $(SIGNOFF_OUT)/r22_full) \
	    CLOCK_CHECK_DIR=$(abspath $(R22_CHECKS))/clock_check CLOCK_CHECK_STAGE= \
	    SPARE_CLUSTERS=$(R21_CLUSTERS) SPARE_STEPPING=2 SPARE_USED=$(R22)/final/used.txt \
	    GLS_NETLIST=$(R22)/final/comino_acq.v GLS_SPEF_DIR=$(SIGNOFF_OUT)/r22_full/parasitics \
	    GLS_OUT=$(R22_CHECKS)/clock_switch_gates

# Hand-off views of revision 2.2, by the recipe of make views, and the list
# of spare cells with those that the change uses
R22_VIEWS_RESULTS = $(VIEWS_FROM)/r22/flow/results/ihp-sg13g2/comino_acq/base
R22_VIEWS_DIR = $(VIEWS_TO)/r22/final/views

r22-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_TARGET= \
	    VIEWS_RESULTS=$(R22_VIEWS_RESULTS) VIEWS_SCAN_DB=$(R22_VIEWS_RESULTS)/6_final.odb \
	    VIEWS_DIR=$(R22_VIEWS_DIR) VIEWS_LOGS=$(VIEWS_TO)/r22/final/views_logs \
	    VIEWS_SIGNOFF=$(VIEWS_FROM)/signoff/r22_full VIEWS_SIGNOFF_CONFIG=$(R22_CONFIG) \
	    VIEWS_LABEL="of revision 2.2 with DEF sha256 $$(sha256sum $(R22_VIEWS_RESULTS)/6_final.def 2>/dev/null | cut -c1-12)"
	$(PYTHON) scripts/signoff_layout.py $(VIEWS_FROM)/signoff/r22_full $(VIEWS_FROM)/r22/final/comino_acq.def --config $(R22_CONFIG)
	$(PYTHON) scripts/spare_list.py $(VIEWS_FROM)/r22/final/comino_acq.def --out $(R22_VIEWS_DIR)/comino_acq_spares.csv
	$(PYTHON) scripts/check_views.py --spares $(R22_VIEWS_DIR)/comino_acq_spares.csv \
	    --def $(VIEWS_FROM)/r22/final/comino_acq.def --start $(VIEWS_FROM)/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def \
	    --clusters $(R21_CLUSTERS)

# Spare cells and stepping ties in the final DEF of revision 2.1 and its
# rehearsal. SPARE_USED names the spares that a metal-only change uses.
SPARE_CLUSTERS ?=
SPARE_STEPPING ?= 1
SPARE_USED ?=

check-spares: $(OWN_FINAL_STAGE)
	$(PYTHON) scripts/check_spares.py $(OWN_DEF) --clusters $(SPARE_CLUSTERS) --stepping $(SPARE_STEPPING) \
	    $(if $(SPARE_USED),--used $(SPARE_USED))


clean:
	rm -rf build/flow build/signoff build/eco1 build/r2 build/r21 build/r21m build/r22 build/gls
