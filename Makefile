# Alpamayo-OGP build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := views

CONFIG := signoff/ogp_1600.toml
SIGNOFF := signoff

# Speed grade
# Release 1.5 is one RTL laid out at two grades. The default, 1600, builds
# the 1.6 GHz grade in build, and make grade-1375 builds the 1.375 GHz grade
# in build/grade-1375. Every stage reads the grade from the environment
# through constraints/grade.sdc and stamps it. Release 1.4 is always built
# at 1600 and release 1.3 and the older releases at 1375, each from its copy.
GRADE ?= 1600
export GRADE

# Gated groups lie within 5% of the period of their clock's registers
GATE_BOUND := $(if $(filter 1600,$(GRADE)),31,36)

# Synthesis reads an unknown grade as a warning and goes on without a clock
ifneq ($(words $(filter 1375 1600,$(GRADE))) $(words $(GRADE)),1 1)
$(error GRADE=$(GRADE) is no speed grade: use 1375 or 1600)
endif

include tools/tools.mk
include tools/layout.mk
include tools/backend.mk
include model/model.mk

# Keep the 1.375 GHz grade out of the default grade's folders
ifeq ($(GRADE) $(NETLIST),1375 build/synth/ogp.v)
$(error GRADE=1375 would overwrite the 1.6 GHz grade's build: run make grade-1375 or make signoff-1375)
endif

.PHONY: test ci ci-bench ci-layout bench mutants coverage early check-floorplan check-spares spares-picture check-flow check-views check-gates check-clock \
	four-state four-state-bench power-up bank-state point-reset point-first lookup-idle compare-ports compare-beats scan-shift paths release-1.4-patch check-release-1.4-patch release-1.3-patch check-release-1.3-patch release-1.2-patch check-release-1.2-patch \
	release-1.2-checksums release-1.3-checksums release-1.4-checksums release-checksums older-releases release-timing signoff-1.1 refit-rc layer-moves enable-duty \
	power power-split power-clock-pins power-leakage grade-paths check-grade-constraints check-reset-paths signoff signoff-1375 clean

# Bench, mutants and coverage
# These sign-off runs and the early one take a fixed number of cores, so
# that they run beside the layout flow in CI and repeat exactly.
SIGNOFF_CORES ?= 4

# Write the design list of the 1.6 GHz grade
# It is design.json with clk at 0.625 ns, so that the testbench's workload
# and the power figures of the grade's sign-off run at 1.6 GHz.
build/design_1600.json: design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		c = [c for c in d["clocks"] if c["port"] == "clk"]; assert len(c) == 1, "design.json: no single clk"; \
		c[0]["period_ns"] = c[0]["target_ns"] = 0.625; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@
	@echo "design_1600: clk at 0.625 ns in $@"

bench: build/design_1600.json
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

mutants: build/design_1600.json
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff_mutants

coverage: build/design_1600.json
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff_coverage

# Constraints and taps on the placed design
# Release 1.1 keeps release 1.0's placement, which the floorplan check reads.
# Its constraints time a path that only the ECO adds, so the early run reads
# the ECO's database, where the new gates were placed.
ifeq ($(RELEASE),1.1)
PLACED := release-1.0
EARLY := eco
EARLY_DEF := $(LAYOUT_DIR)/eco.def
else
PLACED := place
EARLY := place
EARLY_DEF := $(LAYOUT_DIR)/place.def
endif

early: $(EARLY) build/design_1600.json
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_DEF) --out build/signoff_early

# Floorplan, scan and routed layout checks, each also shown failing on a bad copy
check-floorplan: $(PLACED)
	CHECK_DIR=$(PLACE_DIR) openroad -exit -no_init flow/check_floorplan.tcl
	tclsh tests/floorplan_bad/run.tcl $(PLACE_DIR)

# Spare cells of the flow's own placement, also shown failing on bad copies
check-spares: place
	python3 flow/check_spares.py --def $(LAYOUT_DIR)/place.def
	python3 tests/spares_bad/run.py --def $(LAYOUT_DIR)/place.def

# Picture of the placed spares and the regions of the plan
spares-picture: $(LAYOUT_DIR)/place_spares.png

$(LAYOUT_DIR)/place_spares.png: $(LAYOUT_DIR)/place.def flow/spares_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=$@ openroad -exit -no_init flow/spares_picture.tcl \
		> $(LAYOUT_DIR)/picture_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture_spares.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/picture_spares.log

check-flow: final-report
	openroad -exit -no_init flow/check_flow.tcl
	tclsh tests/flow_bad/run.tcl

# Hand-off views as an integrator reads them, each check also shown failing
# on bad views. The constraints are held to the sign-off run of the same layout.
SIGNOFF_RUN := build/signoff/$(basename $(notdir $(CONFIG)))
SIGNOFF_REPORT ?= $(SIGNOFF_RUN)/report.json

check-views: views
	python3 flow/check_abstract.py --lef build/views/ogp.lef --def build/layout/final.def
	python3 flow/check_view_sdc.py --signoff $(SIGNOFF_REPORT)
	python3 flow/check_view_liberty.py
	python3 tests/views_bad/run.py --signoff $(SIGNOFF_REPORT)

# Each macro's clock arrival against the lane flops' mean, at SS and FF
# (seen failing on release-1.3-3's and release-1.3-4's layouts)
check-clock: final-report
	$(PYTHON) flow/check_clock.py --arrivals $(LAYOUT_DIR)/reports/final_arrivals.tsv

# Each gated register group's clock arrival against its clock's registers
# and the macros, also shown failing on bad tables. The bound to the clock's
# registers is 5% of the grade's period.
check-gates: final-report
	$(PYTHON) flow/check_gates.py --arrivals $(LAYOUT_DIR)/reports/final_gates.tsv --netlist $(LAYOUT_DIR)/final.v \
		--bound $(GATE_BOUND)
	$(PYTHON) tests/gates_bad/run.py --arrivals $(LAYOUT_DIR)/reports/final_gates.tsv --netlist $(LAYOUT_DIR)/final.v

# Shift through every chain of the final netlist
scan-shift: finish
	bash tools/scan_shift.sh $(LAYOUT_DIR)
	python3 tests/scan_bad/run.py $(LAYOUT_DIR)

# Bank path and port timing of the final layout, also shown failing on bad input
paths: $(VIEW_DIR)/$(TOP).spef
	openroad -exit -no_init flow/report_paths.tcl
	tclsh tests/paths_bad/run.tcl

# Each path class of the final layout timed at a speed grade's period, also
# shown failing on bad input
PATHS_GRADE ?= 1600

grade-paths: $(VIEW_DIR)/$(TOP).spef
	GRADE=$(PATHS_GRADE) GRADE_PATHS_LAYOUT=$(LAYOUT_DIR)/final.def GRADE_PATHS_PARASITICS=$(VIEW_DIR)/$(TOP).spef \
		GRADE_PATHS_OUT=$(FIGURE_DIR)/grade_$(PATHS_GRADE) $(OPENROAD) -exit -no_init flow/grade_paths.tcl
	tclsh tests/grade_paths_bad/run.tcl $(LAYOUT_DIR)/place.def

# The constraints at the default grade against release 1.3's, on the final
# layout, and what the 1.6 GHz grade changes
check-grade-constraints: $(VIEW_DIR)/$(TOP).spef
	tclsh tests/grade_constraints/run.tcl $(LAYOUT_DIR)/final.def $(VIEW_DIR)/$(TOP).spef e925495

# Power of a sign-off run by unit and kind, the flops' clock pins and leakage
# at SS, each also shown failing on bad input. The scripts read the run's
# power table, activity and parasitics, and the layout that it signed off.
POWER_RUN ?= $(SIGNOFF_RUN)
POWER_DIR ?= $(FIGURE_DIR)/power/$(notdir $(abspath $(POWER_RUN)))
POWER_SS_SPEF ?= $(POWER_RUN)/parasitics/SS.spef
# The macro powers that the run adds to power_mw are the grade's limits
POWER_LIMITS ?= $(if $(filter 1600,$(GRADE)),signoff/ogp_1600.limits.toml,signoff/ogp.limits.toml)
TECH_DIR ?= build/tech
POWER_ENV = POWER_RUN=$(POWER_RUN) POWER_UNITS=$(POWER_DIR)/units.tsv POWER_OUT=$(POWER_DIR) \
	TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR)

power: power-split power-clock-pins power-leakage

power-split:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_split.py --signoff $(POWER_RUN) --netlist $(LAYOUT_DIR)/final.v --tech $(TECH_DIR) \
		--limits $(POWER_LIMITS) --units $(POWER_DIR)/units.tsv --tables $(POWER_DIR)/split.tsv \
		| tee $(POWER_DIR)/split.txt
	$(PYTHON) tests/power_bad/run.py --script split --signoff $(POWER_RUN) --layout $(LAYOUT_DIR) --tech $(TECH_DIR) \
		--limits $(POWER_LIMITS) --work $(POWER_DIR)/bad_split

power-clock-pins: power-split
	@echo "power-clock-pins: log in $(POWER_DIR)/clock_pins.log"
	$(POWER_ENV) $(OPENROAD) -exit -no_init flow/power_clock_pins.tcl > $(POWER_DIR)/clock_pins.log 2>&1 \
		|| { grep -v STA-1212 $(POWER_DIR)/clock_pins.log | tail -20; exit 1; }
	@grep "^power_clock_pins: PASS\|macro power" $(POWER_DIR)/clock_pins.log
	@sed -n '/^Clock-pin power/,/^power_clock_pins: done/p' $(POWER_DIR)/clock_pins.log
	$(PYTHON) tests/power_bad/run.py --script clock_pins --signoff $(POWER_RUN) --layout $(LAYOUT_DIR) --tech $(TECH_DIR) \
		--units $(POWER_DIR)/units.tsv --work $(POWER_DIR)/bad_clock_pins

power-leakage: power-split
	@echo "power-leakage: log in $(POWER_DIR)/leakage.log"
	$(POWER_ENV) POWER_SPEF=$(POWER_SS_SPEF) $(OPENROAD) -exit -no_init flow/power_leakage.tcl > $(POWER_DIR)/leakage.log 2>&1 \
		|| { grep -v STA-1212 $(POWER_DIR)/leakage.log | tail -20; exit 1; }
	@grep "^power_leakage: .*nom_voltage" $(POWER_DIR)/leakage.log
	@sed -n '/^Leakage at SS/,/^power_leakage: done/p' $(POWER_DIR)/leakage.log
	$(PYTHON) tests/power_bad/run.py --script leakage --signoff $(POWER_RUN) --layout $(LAYOUT_DIR) --tech $(TECH_DIR) \
		--units $(POWER_DIR)/units.tsv --work $(POWER_DIR)/bad_leakage

# No control output unknown after reset
four-state:
	bash tools/four_state.sh

# Every testbench run in four states
four-state-bench:
	bash tools/four_state_bench.sh rtl

# Power-up and core resets from random register values in two states
power-up:
	bash tests/power_up/run.sh rtl

# Each bank's copy of the set states against the set state registers at every
# clk edge of every run, then the same check failing on bad copies
bank-state:
	bash tests/bank_state/run.sh rtl

# The point input register and buffer empty after every core reset, and no
# point from before a reset leaving motion compensation after it, on every
# run and on two directed cases that hold a beat in the slots at a reset,
# then the same checks on bad copies
point-reset:
	bash tests/point_reset/run.sh rtl

# Every point taken and every staging word with the tile-first flag that the
# stream gives its beat, on every run and on a directed case that holds a
# tile's last beat in the buffer while the input register loads the next
# beat's flag, then the same checks on bad copies
point-first:
	bash tests/point_first/run.sh rtl

# The lookup side's clock gate closing on every run once every accepted node
# beat has left as a context beat, then the same check failing on a bad copy
# whose idle term never holds
lookup-idle:
	bash tests/lookup_idle/run.sh rtl

# Every output at every clk edge of each run of release 1.3's copy against
# release 1.2, both on release 1.3's own testbench
compare-ports: $(LATEST_SOURCES)
	PORTS_DESIGN_RTL=$(LATEST_DIR)/rtl PORTS_BENCH=$(LATEST_DIR) bash tests/ports/run.sh 3c81358

# Compare the stream beats of each run with release 1.3's by reset segment,
# then show the comparison failing on bad traces. make signoff no longer runs
# it, because release 1.5 takes beats at the first clk edges of a core reset
# and leaves its stream outputs unknown at the first edges of power-up, which
# no earlier release does, so the traces differ by design.
compare-beats:
	bash tests/beats/run.sh e925495
	python3 tests/beats/bad/run.py

# Register enable duty on the workload, with the netlist's bit counts when
# synthesis has run
DUTY_DIR := build/enable_duty

enable-duty: build/enable_duty.txt

build/enable_duty.txt: $(RTL_FILES) tb/ogp_tb.sv power/ogp_duty_probe.sv power/enable_duty.py tools/probe_bench.sh
	mkdir -p $(DUTY_DIR)
	bash tools/probe_bench.sh power/ogp_duty_probe.sv ogp_duty_probe $(DUTY_DIR) +test=workload \
		+duty_trace=$(CURDIR)/$(DUTY_DIR)/trace.txt
	$(PYTHON) power/enable_duty.py $(DUTY_DIR)/trace.txt $(DUTY_DIR)/test=workload.log $@ \
		$(if $(wildcard build/synth/registers.tsv),--registers build/synth/registers.tsv)

# Wire table fitted to OpenRCX of the final layout
# The fit is written to the build folder, and flow/layer_rc.tcl takes it by hand.
refit-rc: views
	$(PYTHON) flow/fit_rc.py --def $(LAYOUT_DIR)/final.def --spef $(VIEW_DIR)/$(TOP).spef \
		--out $(FIGURE_DIR)/layer_rc_fitted.tcl

# Where the router leaves the global route's layers
layer-moves: route
	$(PYTHON) flow/layer_moves.py --def $(LAYOUT_DIR)/route.def --guides $(LAYOUT_DIR)/reports/global_route.guide \
		--macro-lef $$(echo 'source build/tech/kit.tcl; puts $$macro_lefs' | tclsh) \
		| tee $(LAYOUT_DIR)/reports/layer_moves.txt

# Continuous integration
# Two lanes run side by side, each in its own order. The testbench lane goes
# on to the checks of the placed design and the equivalence of the
# synthesized netlist, so that these run beside the rest of the layout. A
# target that both lanes need is built once, by the first to reach it. The
# layout stages take 8 threads and the testbench lane's sign-off runs 4.
CI_BENCH := bench mutants coverage four-state four-state-bench power-up bank-state point-reset point-first lookup-idle early check-floorplan check-spares equiv
CI_LAYOUT := check-flow check-clock check-gates scan-shift equiv-final

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-bench ci-layout

ci-bench: $(CI_BENCH)
ci-layout: $(CI_LAYOUT)
.NOTPARALLEL: ci-bench ci-layout

test: ci

# Reverse patches of releases 1.4, 1.3 and 1.2
# The patches of releases 1.4 and 1.3 each take the RTL and constraints of
# this checkout back to the release's commit, and release 1.2's takes those
# of release 1.3's commit back to release 1.2's, so each is checked against
# its own pair of trees. The options fix the form of the diff, so that a
# user's git settings cannot change it. A copy is refused while its patch
# differs, because a stale patch would build another netlist.
RELEASE_1_4_COMMIT := 81b1e26
RELEASE_1_3_COMMIT := e925495
RELEASE_1_2_COMMIT := 3c81358
diff_options := --no-color --no-ext-diff --no-renames --diff-algorithm=myers -U3 --src-prefix=a/ --dst-prefix=b/
release_1_4_diff = { echo "\# Generated by make release-1.4-patch: git diff -R $(RELEASE_1_4_COMMIT) -- rtl constraints tb tests/cases"; \
	git diff $(diff_options) -R $(RELEASE_1_4_COMMIT) -- rtl constraints tb tests/cases; }
release_1_3_diff = { echo "\# Generated by make release-1.3-patch: git diff -R $(RELEASE_1_3_COMMIT) -- rtl constraints tb tests/cases"; \
	git diff $(diff_options) -R $(RELEASE_1_3_COMMIT) -- rtl constraints tb tests/cases; }
release_1_2_diff = { echo "\# Generated by make release-1.2-patch: git diff $(RELEASE_1_3_COMMIT) $(RELEASE_1_2_COMMIT) -- rtl constraints"; \
	git diff $(diff_options) $(RELEASE_1_3_COMMIT) $(RELEASE_1_2_COMMIT) -- rtl constraints; }

release-1.4-patch:
	$(release_1_4_diff) > eco/release-1.4.patch.new
	mv eco/release-1.4.patch.new eco/release-1.4.patch
	@echo "release-1.4-patch: $$(grep -c '^diff ' eco/release-1.4.patch || true) files differ from release 1.4"

check-release-1.4-patch:
	@$(release_1_4_diff) | cmp -s - eco/release-1.4.patch \
		|| { echo "release 1.4: eco/release-1.4.patch differs from rtl/, constraints/, tb/ and tests/cases/, run make release-1.4-patch"; \
		exit 1; }
	@echo "release 1.4: eco/release-1.4.patch matches rtl/, constraints/, tb/ and tests/cases/"

release-1.3-patch:
	$(release_1_3_diff) > eco/release-1.3.patch.new
	mv eco/release-1.3.patch.new eco/release-1.3.patch
	@echo "release-1.3-patch: $$(grep -c '^diff ' eco/release-1.3.patch || true) files differ from release 1.3"

check-release-1.3-patch:
	@$(release_1_3_diff) | cmp -s - eco/release-1.3.patch \
		|| { echo "release 1.3: eco/release-1.3.patch differs from rtl/, constraints/, tb/ and tests/cases/, run make release-1.3-patch"; \
		exit 1; }
	@echo "release 1.3: eco/release-1.3.patch matches rtl/, constraints/, tb/ and tests/cases/"

release-1.2-patch:
	$(release_1_2_diff) > eco/release-1.2.patch.new
	mv eco/release-1.2.patch.new eco/release-1.2.patch
	@echo "release-1.2-patch: $$(grep -c '^diff ' eco/release-1.2.patch || true) files differ from release 1.3 to 1.2"

check-release-1.2-patch:
	@$(release_1_2_diff) | cmp -s - eco/release-1.2.patch \
		|| { echo "release 1.2: eco/release-1.2.patch differs from the diff of $(RELEASE_1_3_COMMIT) to $(RELEASE_1_2_COMMIT), run make release-1.2-patch"; \
		exit 1; }
	@echo "release 1.2: eco/release-1.2.patch matches the diff of $(RELEASE_1_3_COMMIT) to $(RELEASE_1_2_COMMIT)"

# Releases held to the SHA-256 of the released files
# Release 1.4 is the frozen start of release 1.5 at the 1.6 GHz grade and
# release 1.3 that of the 1.375 GHz grade, so make signoff and make
# signoff-1375 hold them too. The older releases are rebuilt only by make
# older-releases.
RELEASE_CHECKSUMS := $(PYTHON) flow/release_checksums.py --record runs/release_checksums.txt

release-1.2-checksums: release-1.2
	$(RELEASE_CHECKSUMS) --release 1.2 $(FROZEN_DIR)
	bash tests/checksums_bad/run.sh

release-checksums: release-1.4 release-1.3 release-1.2 release-1.1 release-1.0
	$(RELEASE_CHECKSUMS) --release 1.0 $(BASE_DIR) --release 1.1 $(ECO_DIR) --release 1.2 $(FROZEN_DIR) \
		--release 1.3 $(LATEST_DIR) --release 1.4 $(RELEASE_1_4_DIR)
	bash tests/checksums_bad/run.sh

# Releases 1.0 to 1.4 rebuilt from their copies and checked, with the timing
# and picture of release 1.1's ECO
older-releases: release-checksums eco-picture eco-timing

# Setup and hold of releases 1.4 and 1.5 in every mode and corner, each in a
# session of its own, six at a time
release-timing: release-1.4 $(VIEW_DIR)/$(TOP).spef
	@mkdir -p $(FIGURE_DIR)/release_timing
	@for release in 1.4 1.5; do for mode in func shift; do for corner in ss tt ff; do \
		echo $$release $$mode $$corner; done; done; done | \
	xargs -P 6 -L 1 sh -c 'release=$$0 mode=$$1 corner=$$2; \
		if [ $$release = 1.4 ]; then layout=$(RELEASE_1_4_LAYOUT_DIR) views=$(RELEASE_1_4_VIEW_DIR) sdc=$(RELEASE_1_4_DIR)/constraints; \
		else layout=$(LAYOUT_DIR) views=$(VIEW_DIR) sdc=$(CONSTRAINT_DIR); fi; \
		out=$(FIGURE_DIR)/release_timing/$${release}_$${mode}_$${corner}; \
		RELEASE=$$release TIMING_DEF=$$layout/final.def TIMING_SPEF=$$views/$(TOP).spef TIMING_SDC=$$sdc/ogp_$$mode.sdc \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$$out.txt \
		$(OPENROAD) -exit -no_init flow/eco_timing.tcl > $$out.log 2>&1 \
		|| { echo "release_timing: $$release $$mode $$corner failed, see $$out.log"; tail -5 $$out.log; exit 255; }'
	@for release in 1.4 1.5; do for mode in func shift; do for corner in ss tt ff; do \
		sed "s/^/$$release /" $(FIGURE_DIR)/release_timing/$${release}_$${mode}_$${corner}.txt; \
		done; done; done | tee $(FIGURE_DIR)/release_timing.txt

# No timing path from rst_n to a stream output in release 1.5, in any mode
# or corner, so the three switch on a clk edge alone. Release 1.4's gated
# outputs must fail the same check.
check-reset-paths: release-timing
	$(PYTHON) flow/check_reset_paths.py $(FIGURE_DIR)/release_timing.txt --release 1.5
	@if $(PYTHON) flow/check_reset_paths.py $(FIGURE_DIR)/release_timing.txt --release 1.4 \
		> $(FIGURE_DIR)/release_timing/reset_paths_1.4.txt; then \
		echo "check-reset-paths: FAIL, release 1.4's reset-to-output paths were not caught"; exit 1; fi
	@grep -m 2 FAIL $(FIGURE_DIR)/release_timing/reset_paths_1.4.txt
	@echo "check-reset-paths: release 1.4's reset-to-output paths are caught"

# Full rebuild and sign-off
# A missed figure of the project's own still fails the target, but only after
# the sign-off command has run on the same layout. The views are then held to
# that run's figures. The sign-off's frozen check reads release 1.4's final
# layout, which is rebuilt from its copy and held to its SHA-256 first.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

release-1.4-checksums: release-1.4
	$(RELEASE_CHECKSUMS) --release 1.4 $(RELEASE_1_4_DIR)
	bash tests/checksums_bad/run.sh

release-1.3-checksums: release-1.3
	$(RELEASE_CHECKSUMS) --release 1.3 $(LATEST_DIR)
	bash tests/checksums_bad/run.sh

signoff: release-1.4-checksums views final-picture spares-picture check-spares check-gates release-timing check-reset-paths \
	scan-shift four-state four-state-bench power-up bank-state point-reset point-first lookup-idle compare-ports paths grade-paths build/design_1600.json
	@status=0; $(MAKE) figures || status=1; $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-views || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a figure or the sign-off run failed, see above"; fi; exit $$status

# Sign-off of the 1.375 GHz grade
# Its frozen start is release 1.3's final layout, which is rebuilt and held
# to its SHA-256 first. The project's checks of the grade's layout run in a
# make of the grade's folders, where the gated groups' bound is 36 ps.
signoff-1375: release-1.3-checksums grade-1375
	$(GRADE_1375_MAKE) check-spares check-gates check-clock scan-shift
	@status=0; $(GRADE_1375_MAKE) figures || status=1; \
	$(SIGNOFF) run signoff/ogp_1375.toml $(SIGNOFF_FLAGS) --out build/signoff_1375 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1375: a figure or the sign-off run failed, see above"; fi; exit $$status

# Sign-off of release 1.1 on its own copies
signoff-1.1: release-1.1 $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/release-1.1.toml $(SIGNOFF_FLAGS) --out build/signoff_release_1.1

clean:
	rm -rf build/*
