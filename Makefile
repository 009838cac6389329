# Alpamayo-OGP build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := views

CONFIG := signoff/ogp.toml
SIGNOFF := signoff

include tools/tools.mk
include tools/layout.mk
include tools/backend.mk
include model/model.mk

.PHONY: test ci bench mutants coverage early check-floorplan check-flow four-state scan-shift paths signoff clean

# Bench, mutants and coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff_coverage

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/layout/place.def --out build/signoff_early

# Floorplan, scan and routed layout checks, each also shown failing on a bad copy
check-floorplan: place
	openroad -exit -no_init flow/check_floorplan.tcl
	tclsh tests/floorplan_bad/run.tcl

check-flow: finish
	openroad -exit -no_init flow/check_flow.tcl
	tclsh tests/flow_bad/run.tcl

# Shift through every chain of the final netlist
scan-shift: finish
	bash tools/scan_shift.sh build/layout
	python3 tests/scan_bad/run.py

# Bank path and port timing of the final layout, also shown failing on bad input
paths: finish
	openroad -exit -no_init flow/report_paths.tcl
	tclsh tests/paths_bad/run.tcl

# No control output unknown after reset
four-state:
	bash tools/four_state.sh

# Continuous integration
ci: bench mutants coverage four-state early check-floorplan check-flow scan-shift equiv equiv-final

test: ci

# Full rebuild and sign-off
signoff: views figures scan-shift four-state
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/*
