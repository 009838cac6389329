# Tools and their rules: technology set-up, synthesis, equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TCLSH := tclsh

# Lookup lanes, empty for the RTL's own value
LANES ?=

TECH := build/tech/kit.tcl
RTL_FILES := $(wildcard rtl/*.v)

.PHONY: tech synth equiv equiv-final

# Technology set-up from the installed kit
tech: $(TECH)

$(TECH): flow/setup.tcl
	$(TCLSH) flow/setup.tcl build/tech

# Synthesis at the slow corner, then a second run with the units kept apart
# for the counts by unit
synth: build/synth/ogp.v build/synth/cell_counts.txt

# The speed grade is stamped, so that a change of GRADE synthesizes again
build/synth/grade: FORCE
	@mkdir -p $(dir $@)
	@echo "GRADE=$(GRADE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/synth/ogp.v: $(TECH) $(RTL_FILES) design.json constraints/ogp_func.sdc constraints/grade.sdc flow/layer_rc.tcl tools/synth.tcl \
		build/synth/grade
	@echo "synth: synthesizing ogp, log in build/synth/synth.log"
	mkdir -p build/synth
	RELEASE=$(RELEASE) $(SYNTH) tools/synth.tcl build/synth "$(LANES)" > build/synth/synth.log 2>&1 \
		|| { tail -20 build/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" build/synth/synth.log

build/synth/cell_counts.txt: build/synth/ogp.v tools/cell_counts.tcl
	@echo "synth: counting cells by unit, log in build/synth/units.log"
	RELEASE=$(RELEASE) $(SYNTH) tools/synth.tcl build/synth/units "$(LANES)" units > build/synth/units.log 2>&1 \
		|| { tail -20 build/synth/units.log; exit 1; }
	$(TCLSH) tools/cell_counts.tcl build/synth/cells.txt build/synth/units/cells.txt > $@
	cat $@

# Release 1.5 at the 1.375 GHz grade
# The checkout's RTL at GRADE=1375, synthesized into a folder of its own
GRADE_1375_DIR := build/grade-1375

$(GRADE_1375_DIR)/synth/ogp.v: $(TECH) $(RTL_FILES) design.json constraints/ogp_func.sdc constraints/grade.sdc \
		flow/layer_rc.tcl tools/synth.tcl
	@echo "synth: synthesizing ogp at the 1.375 GHz grade, log in $(GRADE_1375_DIR)/synth/synth.log"
	mkdir -p $(GRADE_1375_DIR)/synth
	RELEASE=1.5 GRADE=1375 SDC_FILE=constraints/ogp_func.sdc $(SYNTH) tools/synth.tcl $(GRADE_1375_DIR)/synth "$(LANES)" \
		> $(GRADE_1375_DIR)/synth/synth.log 2>&1 || { tail -20 $(GRADE_1375_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(GRADE_1375_DIR)/synth/synth.log

# Releases 1.4, 1.3, 1.2, 1.1 and 1.0
# Each released version's RTL, constraints, testbench and cases are copies
# that the reverse patches in eco/ take back, and each netlist is synthesized
# from its copy by the same script. Releases 1.4 and 1.3 are each copied from
# the checkout, and 1.2, 1.1 and 1.0 one release at a time from 1.3. The
# patches of releases 1.4 and 1.3 are checked against rtl/, constraints/,
# tb/ and tests/cases/, and release 1.2's against the two releases' commits,
# before their copies are made, and an empty patch is skipped. The design
# lists of release 1.1's and release 1.3's sign-off name their copies.
RELEASE_1_4_DIR := build/release-1.4
RELEASE_1_4_SOURCES := $(RELEASE_1_4_DIR)/rtl/ogp.v $(RELEASE_1_4_DIR)/constraints/ogp_func.sdc \
	$(RELEASE_1_4_DIR)/constraints/ogp_shift.sdc $(RELEASE_1_4_DIR)/tb/ogp_tb.sv
LATEST_DIR := build/release-1.3
LATEST_SOURCES := $(LATEST_DIR)/rtl/ogp.v $(LATEST_DIR)/constraints/ogp_func.sdc \
	$(LATEST_DIR)/constraints/ogp_shift.sdc $(LATEST_DIR)/tb/ogp_tb.sv
FROZEN_DIR := build/release-1.2
FROZEN_SOURCES := $(FROZEN_DIR)/rtl/ogp.v $(FROZEN_DIR)/constraints/ogp_func.sdc \
	$(FROZEN_DIR)/constraints/ogp_shift.sdc $(FROZEN_DIR)/tb/ogp_tb.sv
ECO_DIR := build/release-1.1
ECO_SOURCES := $(ECO_DIR)/rtl/ogp.v $(ECO_DIR)/constraints/ogp_func.sdc $(ECO_DIR)/constraints/ogp_shift.sdc \
	$(ECO_DIR)/tb/ogp_tb.sv
BASE_DIR := build/release-1.0
BASE_SOURCES := $(BASE_DIR)/rtl/ogp.v $(BASE_DIR)/constraints/ogp_func.sdc $(BASE_DIR)/constraints/ogp_shift.sdc

$(RELEASE_1_4_SOURCES) &: $(RTL_FILES) $(wildcard constraints/*) tb/ogp_tb.sv $(wildcard tests/cases/*/*) \
		eco/release-1.4.patch | check-release-1.4-patch
	rm -rf $(RELEASE_1_4_DIR)/rtl $(RELEASE_1_4_DIR)/constraints $(RELEASE_1_4_DIR)/tb $(RELEASE_1_4_DIR)/tests
	mkdir -p $(RELEASE_1_4_DIR)/tests
	cp -r rtl constraints tb $(RELEASE_1_4_DIR)
	cp -r tests/cases $(RELEASE_1_4_DIR)/tests
	if grep -q "^diff " eco/release-1.4.patch; then patch -s -p1 -d $(RELEASE_1_4_DIR) < eco/release-1.4.patch; fi

$(LATEST_SOURCES) &: $(RTL_FILES) $(wildcard constraints/*) tb/ogp_tb.sv $(wildcard tests/cases/*/*) \
		eco/release-1.3.patch | check-release-1.3-patch
	rm -rf $(LATEST_DIR)/rtl $(LATEST_DIR)/constraints $(LATEST_DIR)/tb $(LATEST_DIR)/tests
	mkdir -p $(LATEST_DIR)/tests
	cp -r rtl constraints tb $(LATEST_DIR)
	cp -r tests/cases $(LATEST_DIR)/tests
	if grep -q "^diff " eco/release-1.3.patch; then patch -s -p1 -d $(LATEST_DIR) < eco/release-1.3.patch; fi

$(FROZEN_SOURCES) &: $(LATEST_SOURCES) eco/release-1.2.patch | check-release-1.2-patch
	rm -rf $(FROZEN_DIR)/rtl $(FROZEN_DIR)/constraints $(FROZEN_DIR)/tb $(FROZEN_DIR)/tests
	mkdir -p $(FROZEN_DIR)
	cp -r $(LATEST_DIR)/rtl $(LATEST_DIR)/constraints $(LATEST_DIR)/tb $(LATEST_DIR)/tests $(FROZEN_DIR)
	if grep -q "^diff " eco/release-1.2.patch; then patch -s -p1 -d $(FROZEN_DIR) < eco/release-1.2.patch; fi

$(ECO_SOURCES) &: $(FROZEN_SOURCES) eco/release-1.1.patch
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/constraints $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)
	cp -r $(FROZEN_DIR)/rtl $(FROZEN_DIR)/constraints $(FROZEN_DIR)/tb $(FROZEN_DIR)/tests $(ECO_DIR)
	patch -s -p1 -d $(ECO_DIR) < eco/release-1.1.patch

$(ECO_DIR)/design.json: design.json $(ECO_SOURCES)
	sed -e 's|"rtl/|"$(ECO_DIR)/rtl/|' -e 's|"tb/|"$(ECO_DIR)/tb/|' -e 's|"constraints/|"$(ECO_DIR)/constraints/|' \
		-e 's|"tests/|"$(ECO_DIR)/tests/|' \
		design.json > $@

$(LATEST_DIR)/design.json: design.json $(LATEST_SOURCES)
	sed -e 's|"rtl/|"$(LATEST_DIR)/rtl/|' -e 's|"tb/|"$(LATEST_DIR)/tb/|' -e 's|"constraints/|"$(LATEST_DIR)/constraints/|' \
		-e 's|"tests/|"$(LATEST_DIR)/tests/|' \
		design.json > $@

$(BASE_SOURCES) &: $(ECO_SOURCES) eco/release-1.0.patch
	rm -rf $(BASE_DIR)/rtl $(BASE_DIR)/constraints
	mkdir -p $(BASE_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/constraints $(BASE_DIR)
	patch -s -p1 -d $(BASE_DIR) < eco/release-1.0.patch

# $(1) release folder, $(2) release, $(3) speed grade
define synth_release
$(1)/synth/ogp.v: $$(TECH) $(1)/rtl/ogp.v $(1)/constraints/ogp_func.sdc design.json flow/layer_rc.tcl tools/synth.tcl
	@echo "synth: synthesizing release $(2), log in $(1)/synth/synth.log"
	mkdir -p $(1)/synth
	RELEASE=$(2) GRADE=$(3) RTL_DIR=$(1)/rtl SDC_FILE=$(1)/constraints/ogp_func.sdc \
		$$(SYNTH) tools/synth.tcl $(1)/synth "$$(LANES)" > $(1)/synth/synth.log 2>&1 \
		|| { tail -20 $(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(1)/synth/synth.log
endef
$(eval $(call synth_release,$(RELEASE_1_4_DIR),1.4,1600))
$(eval $(call synth_release,$(LATEST_DIR),1.3,1375))
$(eval $(call synth_release,$(FROZEN_DIR),1.2,1375))
$(eval $(call synth_release,$(ECO_DIR),1.1,1375))
$(eval $(call synth_release,$(BASE_DIR),1.0,1375))

# Equivalence of the synthesized netlist with the RTL
equiv: build/synth/ogp.v
	$(TCLSH) tools/equiv.tcl synth build/synth/ogp.v -stages build/synth/stages

# Equivalence of the final netlist with the synthesized one, register by
# register and with scan held off, which with the above proves it equal to
# the RTL. The direct proof against the RTL did not end within half an hour.
FINAL_NETLIST ?= build/layout/final.v

equiv-final: equiv $(FINAL_NETLIST)
	$(TCLSH) tools/equiv.tcl final $(FINAL_NETLIST) -golden build/synth/ogp.v -scan
