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

build/synth/ogp.v: $(TECH) $(RTL_FILES) design.json constraints/ogp_func.sdc flow/layer_rc.tcl tools/synth.tcl
	@echo "synth: synthesizing ogp, log in build/synth/synth.log"
	mkdir -p build/synth
	$(SYNTH) tools/synth.tcl build/synth "$(LANES)" > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" build/synth/synth.log

build/synth/cell_counts.txt: build/synth/ogp.v tools/cell_counts.tcl
	@echo "synth: counting cells by unit, log in build/synth/units.log"
	$(SYNTH) tools/synth.tcl build/synth/units "$(LANES)" units > build/synth/units.log 2>&1 || { tail -20 build/synth/units.log; exit 1; }
	$(TCLSH) tools/cell_counts.tcl build/synth/cells.txt build/synth/units/cells.txt > $@
	cat $@

# Release 1.0, the start of the ECO
# Its RTL and constraints are the change's reverse patch applied to copies,
# and its netlist is synthesized from those by the same script.
BASE_DIR := build/release-1.0
BASE_SOURCES := $(BASE_DIR)/rtl/ogp.v $(BASE_DIR)/constraints/ogp_func.sdc $(BASE_DIR)/constraints/ogp_shift.sdc

$(BASE_SOURCES) &: $(RTL_FILES) constraints/ogp_func.sdc constraints/ogp_shift.sdc eco/release-1.0.patch
	rm -rf $(BASE_DIR)/rtl $(BASE_DIR)/constraints
	mkdir -p $(BASE_DIR)
	cp -r rtl constraints $(BASE_DIR)
	patch -s -p1 -d $(BASE_DIR) < eco/release-1.0.patch

$(BASE_DIR)/synth/ogp.v: $(TECH) $(BASE_SOURCES) design.json flow/layer_rc.tcl tools/synth.tcl
	@echo "synth: synthesizing release 1.0, log in $(BASE_DIR)/synth/synth.log"
	mkdir -p $(BASE_DIR)/synth
	RTL_DIR=$(BASE_DIR)/rtl SDC_FILE=$(BASE_DIR)/constraints/ogp_func.sdc \
		$(SYNTH) tools/synth.tcl $(BASE_DIR)/synth "$(LANES)" > $(BASE_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(BASE_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(BASE_DIR)/synth/synth.log

# Equivalence of the synthesized netlist with the RTL
equiv: build/synth/ogp.v
	$(TCLSH) tools/equiv.tcl synth build/synth/ogp.v -stages build/synth/stages

# Equivalence of the final netlist with the synthesized one, register by
# register and with scan held off, which with the above proves it equal to
# the RTL. The direct proof against the RTL did not end within half an hour.
FINAL_NETLIST ?= build/layout/final.v

equiv-final: equiv $(FINAL_NETLIST)
	$(TCLSH) tools/equiv.tcl final $(FINAL_NETLIST) -golden build/synth/ogp.v -scan
