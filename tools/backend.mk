# Layout after placement: clock tree, routing, ECO, final layout, views and figures

PNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_DIR ?= build/layout
VIEW_DIR ?= build/views
FIGURE_DIR ?= build/figures
TOP ?= ogp
VIEW_CORNERS := ss tt ff
export LAYOUT_DIR VIEW_DIR

STAGE_INPUTS := flow/stage.tcl flow/settings.tcl flow/margins.tcl flow/layer_rc.tcl tools/estimate.tcl tools/route_settings.tcl \
	build/tech/kit.tcl $(SDC_SOURCES) /opt/signoff/sdc.tcl

.PHONY: cts route eco recover grade-1375 release-1.4 release-1.4-views release-1.3 release-1.3-views release-1.2 release-1.2-views release-1.0 release-1.0-views release-1.1 release-1.1-views eco-timing eco-picture finish final-report final-picture views figures

# The stamp and stage macros come from tools/layout.mk, included first.

# Clock tree
cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_DIR)/place.odb flow/cts.tcl flow/clock_arrivals.tcl flow/hold_repair.tcl \
		$(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.inputs
	$(call run_stage,cts,flow/cts.tcl)

# Routing
route: $(LAYOUT_DIR)/route.odb

$(LAYOUT_DIR)/route.inputs: $(LAYOUT_DIR)/cts.odb flow/route.tcl flow/hold_repair.tcl $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.inputs
	$(call run_stage,route,flow/route.tcl)

# Extract a routed DEF and time it
# OpenROAD's extractor with the kit's rules is the one that sign-off runs, so
# every routed figure of the flow rests on the same parasitics.
# $(1) DEF, $(2) SPEF, $(3) figures file, $(4) log
define extract_layout
	@echo "extract: $(1) to $(2), log in $(4)"
	@mkdir -p $(dir $(2)) $(dir $(3))
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_FIGURES=$(3) $(OPENROAD) -exit -no_init flow/extract.tcl \
		> $(4) 2>&1 || { tail -40 $(4); exit 1; }
	@grep "^extract: " $(4)
endef

EXTRACT_INPUTS := flow/extract.tcl build/tech/kit.tcl $(SDC_SOURCES) /opt/signoff/sdc.tcl

$(LAYOUT_DIR)/reports/route_rcx.inputs: $(LAYOUT_DIR)/route.odb $(EXTRACT_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/reports/route_rcx.spef: $(LAYOUT_DIR)/reports/route_rcx.inputs
	$(call extract_layout,$(LAYOUT_DIR)/route.def,$@,$(LAYOUT_DIR)/reports/route_rcx.figures,$(LAYOUT_DIR)/route_rcx.log)

# Releases
# Release 1.5, the default, is built by the whole flow from the RTL in rtl,
# at either speed grade. Releases 1.4 and 1.3 are built the same way from
# their own copies, 1.4 at the 1.6 GHz grade and 1.3 at the 1.375 GHz grade.
# Release 1.2 and release 1.0 are built the same way from their own netlists,
# 1.0 without spares, and release 1.1 is release 1.0's final layout with the
# functional ECO. Each older release has its own folders under build, and its
# sources are copies that eco/ patches (tools/tools.mk). Every stage gets the
# release in RELEASE.
RELEASE ?= 1.5
CONSTRAINT_DIR ?= constraints
export RELEASE CONSTRAINT_DIR

RELEASE_1_4_LAYOUT_DIR := $(RELEASE_1_4_DIR)/layout
RELEASE_1_4_VIEW_DIR := $(RELEASE_1_4_DIR)/views
RELEASE_1_4_MAKE := $(MAKE) --no-print-directory RELEASE=1.4 GRADE=1600 LAYOUT_DIR=$(RELEASE_1_4_LAYOUT_DIR) \
	VIEW_DIR=$(RELEASE_1_4_VIEW_DIR) FIGURE_DIR=$(RELEASE_1_4_DIR)/figures NETLIST=$(RELEASE_1_4_DIR)/synth/ogp.v \
	SDC_FILE=$(RELEASE_1_4_DIR)/constraints/ogp_func.sdc CONSTRAINT_DIR=$(RELEASE_1_4_DIR)/constraints SPARE_CELLS=1

LATEST_LAYOUT_DIR := $(LATEST_DIR)/layout
LATEST_VIEW_DIR := $(LATEST_DIR)/views
LATEST_MAKE := $(MAKE) --no-print-directory RELEASE=1.3 GRADE=1375 LAYOUT_DIR=$(LATEST_LAYOUT_DIR) VIEW_DIR=$(LATEST_VIEW_DIR) \
	FIGURE_DIR=$(LATEST_DIR)/figures NETLIST=$(LATEST_DIR)/synth/ogp.v SDC_FILE=$(LATEST_DIR)/constraints/ogp_func.sdc \
	CONSTRAINT_DIR=$(LATEST_DIR)/constraints SPARE_CELLS=1

FROZEN_LAYOUT_DIR := $(FROZEN_DIR)/layout
FROZEN_VIEW_DIR := $(FROZEN_DIR)/views
FROZEN_MAKE := $(MAKE) --no-print-directory RELEASE=1.2 GRADE=1375 LAYOUT_DIR=$(FROZEN_LAYOUT_DIR) VIEW_DIR=$(FROZEN_VIEW_DIR) \
	FIGURE_DIR=$(FROZEN_DIR)/figures NETLIST=$(FROZEN_DIR)/synth/ogp.v SDC_FILE=$(FROZEN_DIR)/constraints/ogp_func.sdc \
	CONSTRAINT_DIR=$(FROZEN_DIR)/constraints SPARE_CELLS=1

BASE_LAYOUT_DIR := $(BASE_DIR)/layout
BASE_VIEW_DIR := $(BASE_DIR)/views
BASE_MAKE := $(MAKE) --no-print-directory RELEASE=1.0 GRADE=1375 LAYOUT_DIR=$(BASE_LAYOUT_DIR) VIEW_DIR=$(BASE_VIEW_DIR) \
	FIGURE_DIR=$(BASE_DIR)/figures NETLIST=$(BASE_DIR)/synth/ogp.v SDC_FILE=$(BASE_DIR)/constraints/ogp_func.sdc \
	CONSTRAINT_DIR=$(BASE_DIR)/constraints SPARE_CELLS=0
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_MAKE := $(MAKE) --no-print-directory RELEASE=1.1 GRADE=1375 LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_DIR=$(ECO_VIEW_DIR) \
	FIGURE_DIR=$(ECO_DIR)/figures NETLIST=$(ECO_DIR)/synth/ogp.v SDC_FILE=$(ECO_DIR)/constraints/ogp_func.sdc \
	CONSTRAINT_DIR=$(ECO_DIR)/constraints SPARE_CELLS=0

# Release 1.5 at the 1.375 GHz grade
# The checkout's RTL and constraints are laid out in folders of their own,
# the scan simulation's included, so that the default grade's build stays as
# it is.
GRADE_1375_MAKE := $(MAKE) --no-print-directory RELEASE=1.5 GRADE=1375 LAYOUT_DIR=$(GRADE_1375_DIR)/layout \
	VIEW_DIR=$(GRADE_1375_DIR)/views FIGURE_DIR=$(GRADE_1375_DIR)/figures NETLIST=$(GRADE_1375_DIR)/synth/ogp.v \
	SDC_FILE=constraints/ogp_func.sdc CONSTRAINT_DIR=constraints SPARE_CELLS=1 SCAN_SIM_DIR=$(GRADE_1375_DIR)/scan_sim

ifeq ($(NETLIST),build/synth/ogp.v)
grade-1375: $(GRADE_1375_DIR)/synth/ogp.v
	$(GRADE_1375_MAKE) views

# Release 1.4's final layout and parasitics from its copy, and its views
release-1.4: $(RELEASE_1_4_DIR)/synth/ogp.v
	$(RELEASE_1_4_MAKE) $(RELEASE_1_4_LAYOUT_DIR)/final.odb $(RELEASE_1_4_VIEW_DIR)/$(TOP).spef

release-1.4-views: $(RELEASE_1_4_DIR)/synth/ogp.v
	$(RELEASE_1_4_MAKE) views

# Release 1.3's final layout and parasitics from its copy, and its views
release-1.3: $(LATEST_DIR)/synth/ogp.v
	$(LATEST_MAKE) $(LATEST_LAYOUT_DIR)/final.odb $(LATEST_VIEW_DIR)/$(TOP).spef

release-1.3-views: $(LATEST_DIR)/synth/ogp.v
	$(LATEST_MAKE) views
endif

# Release 1.2's final layout and parasitics, and its views
ifneq ($(RELEASE),1.2)
release-1.2: $(FROZEN_DIR)/synth/ogp.v
	$(FROZEN_MAKE) $(FROZEN_LAYOUT_DIR)/final.odb $(FROZEN_VIEW_DIR)/$(TOP).spef

release-1.2-views: $(FROZEN_DIR)/synth/ogp.v
	$(FROZEN_MAKE) views
endif

# Release 1.0's final layout and parasitics, and its views
release-1.0: $(BASE_LAYOUT_DIR)/final.odb $(BASE_VIEW_DIR)/$(TOP).spef

release-1.0-views: $(BASE_DIR)/synth/ogp.v
	$(BASE_MAKE) views

ifneq ($(RELEASE),1.0)
$(BASE_LAYOUT_DIR)/final.odb: $(BASE_DIR)/synth/ogp.v FORCE
	$(BASE_MAKE) $@

$(BASE_VIEW_DIR)/$(TOP).spef: $(BASE_LAYOUT_DIR)/final.odb FORCE
	$(BASE_MAKE) $@
endif

ifneq ($(RELEASE),1.1)

# Release 1.1's final layout, views, timing against release 1.0 and picture
release-1.1: $(ECO_DIR)/synth/ogp.v
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.odb $(ECO_VIEW_DIR)/$(TOP).spef

release-1.1-views: $(ECO_DIR)/synth/ogp.v
	$(ECO_MAKE) views

eco-timing eco-picture: $(ECO_DIR)/synth/ogp.v
	$(ECO_MAKE) $@

endif

ifneq ($(RELEASE),1.1)

# Releases 1.0, 1.2, 1.3, 1.4 and 1.5: the whole flow
ifneq ($(filter 1.0 1.2 1.3 1.4,$(RELEASE)),)
ifeq ($(NETLIST),build/synth/ogp.v)
$(error RELEASE=$(RELEASE) needs release $(RELEASE)'s netlist: run make release-$(RELEASE) or make release-$(RELEASE)-views)
endif
endif

# Timing ECO on the routed database
eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/reports/route_rcx.spef flow/eco.tcl flow/hold_repair.tcl $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	$(call run_stage,eco,flow/eco.tcl)

# The layout that the placement and correlation checks read
PLACE_DIR := $(LAYOUT_DIR)
CORRELATION_LAYOUT_DIR := $(LAYOUT_DIR)
CORRELATION_VIEW_DIR := $(VIEW_DIR)

else

# Release 1.1 is built from its own netlist, which is the equivalence reference
ifneq ($(NETLIST),$(ECO_DIR)/synth/ogp.v)
$(error RELEASE=1.1 needs release 1.1's netlist: run make release-1.1 or make release-1.1-views)
endif

# Functional ECO on release 1.0's final database
eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/eco.inputs: $(BASE_LAYOUT_DIR)/final.odb flow/functional_eco.tcl $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	@echo "eco: running flow/functional_eco.tcl on $(BASE_LAYOUT_DIR)/final.odb, log in $(LAYOUT_DIR)/eco.log"
	LAYOUT_DIR=$(BASE_LAYOUT_DIR) ECO_DIR=$(LAYOUT_DIR) ESTIMATE_SETTINGS=tools/estimate.tcl ROUTE_SETTINGS=tools/route_settings.tcl \
		$(PNR) -exit flow/functional_eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || { tail -40 $(LAYOUT_DIR)/eco.log; exit 1; }
	@grep -E "^[a-z_]+: " $(LAYOUT_DIR)/eco.log | grep -v "^read " || true

# Timing of both releases in every mode and corner, each in a session of
# its own, six at a time. A miss after the ECO fails the target.
eco-timing: $(FIGURE_DIR)/eco_timing.txt

$(FIGURE_DIR)/eco_timing.inputs: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef $(BASE_VIEW_DIR)/$(TOP).spef \
		flow/eco_timing.tcl build/tech/kit.tcl $(BASE_DIR)/constraints/ogp_func.sdc $(BASE_DIR)/constraints/ogp_shift.sdc \
		$(CONSTRAINT_DIR)/ogp_func.sdc $(CONSTRAINT_DIR)/ogp_shift.sdc $(wildcard $(CONSTRAINT_DIR)/grade.sdc) \
		/opt/signoff/sdc.tcl FORCE
	$(stamp_inputs)

$(FIGURE_DIR)/eco_timing.txt: $(FIGURE_DIR)/eco_timing.inputs
	@mkdir -p $(FIGURE_DIR)/eco_timing
	@rm -f $@
	@for release in 1.0 1.1; do for mode in func shift; do for corner in ss tt ff; do \
		echo $$release $$mode $$corner; done; done; done | \
	xargs -P 6 -L 1 sh -c 'release=$$0 mode=$$1 corner=$$2; \
		if [ $$release = 1.0 ]; then layout=$(BASE_LAYOUT_DIR) views=$(BASE_VIEW_DIR) sdc=$(BASE_DIR)/constraints; \
		else layout=$(LAYOUT_DIR) views=$(VIEW_DIR) sdc=$(CONSTRAINT_DIR); fi; \
		out=$(FIGURE_DIR)/eco_timing/$${release}_$${mode}_$${corner}; \
		RELEASE=$$release TIMING_DEF=$$layout/final.def TIMING_SPEF=$$views/$(TOP).spef TIMING_SDC=$$sdc/ogp_$$mode.sdc \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$$out.txt \
		$(OPENROAD) -exit -no_init flow/eco_timing.tcl > $$out.log 2>&1 \
		|| { echo "eco_timing: $$release $$mode $$corner failed, see $$out.log"; tail -5 $$out.log; exit 255; }'
	@for release in 1.0 1.1; do for mode in func shift; do for corner in ss tt ff; do \
		sed "s/^/$$release /" $(FIGURE_DIR)/eco_timing/$${release}_$${mode}_$${corner}.txt; \
		done; done; done > $@.new
	@cat $@.new
	@if grep -E "^1\.1 .* misses [1-9]" $@.new; then echo "eco_timing: the ECO leaves timing misses"; exit 1; fi
	@mv $@.new $@

# Picture of the area that the ECO changed, with only its nets' wires
eco-picture: $(LAYOUT_DIR)/eco_area.png

$(LAYOUT_DIR)/eco_area.png: $(LAYOUT_DIR)/final.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=$@ $(OPENROAD) -exit -no_init flow/eco_picture.tcl \
		> $(LAYOUT_DIR)/picture_eco.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture_eco.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/picture_eco.log

# The placement is release 1.0's, and so is the correlation, which is
# measured at the route stage that the ECO does not repeat
PLACE_DIR := $(BASE_LAYOUT_DIR)
CORRELATION_LAYOUT_DIR := $(BASE_LAYOUT_DIR)
CORRELATION_VIEW_DIR := $(BASE_VIEW_DIR)

endif

# Power recovery on the routed database, release 1.3 on
# RECOVERY=0 leaves the stage out; the finish then reads the ECO database.
RECOVERY ?= $(if $(filter 1.3 1.4 1.5,$(RELEASE)),1,0)
ifeq ($(RECOVERY),1)
FINISH_INPUT := recover
export FINISH_INPUT

$(LAYOUT_DIR)/reports/eco_rcx.inputs: $(LAYOUT_DIR)/eco.odb $(EXTRACT_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/reports/eco_rcx.spef: $(LAYOUT_DIR)/reports/eco_rcx.inputs
	$(call extract_layout,$(LAYOUT_DIR)/eco.def,$@,$(LAYOUT_DIR)/reports/eco_rcx.figures,$(LAYOUT_DIR)/eco_rcx.log)

recover: $(LAYOUT_DIR)/reports/recover_rcx.spef

$(LAYOUT_DIR)/recover.inputs: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/reports/eco_rcx.spef flow/recover.tcl \
		flow/hold_repair.tcl $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/recover.odb: $(LAYOUT_DIR)/recover.inputs
	$(call run_stage,recover,flow/recover.tcl)

# Time the recovered layout on its own extraction
$(LAYOUT_DIR)/reports/recover_rcx.inputs: $(LAYOUT_DIR)/recover.odb $(EXTRACT_INPUTS) flow/check_recovery.py FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/reports/recover_rcx.spef: $(LAYOUT_DIR)/reports/recover_rcx.inputs
	$(call extract_layout,$(LAYOUT_DIR)/recover.def,$@.new,$(LAYOUT_DIR)/reports/recover_rcx.figures,$(LAYOUT_DIR)/recover_rcx.log)
	$(PYTHON) flow/check_recovery.py --before $(LAYOUT_DIR)/reports/eco_rcx.figures \
		--after $(LAYOUT_DIR)/reports/recover_rcx.figures --stage $(LAYOUT_DIR)/reports/recover.figures
	mv $@.new $@
else
FINISH_INPUT := eco
endif

# Final database, GDS, netlist, abstract, SPEF and SDC
finish: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/finish.inputs: $(LAYOUT_DIR)/$(FINISH_INPUT).odb $(if $(filter 1,$(RECOVERY)),$(LAYOUT_DIR)/reports/recover_rcx.spef) \
		flow/finish.tcl flow/merge_gds.py $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/finish.inputs
	@test -n "$${PYTHON_EXE:-}" || { echo "finish: PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	$(call run_stage,finish,flow/finish.tcl)

# Parasitics of the final layout
$(LAYOUT_DIR)/reports/final_rcx.inputs: $(LAYOUT_DIR)/final.odb $(EXTRACT_INPUTS) FORCE
	$(stamp_inputs)

$(VIEW_DIR)/$(TOP).spef: $(LAYOUT_DIR)/reports/final_rcx.inputs
	$(call extract_layout,$(LAYOUT_DIR)/final.def,$@,$(LAYOUT_DIR)/reports/final_rcx.figures,$(LAYOUT_DIR)/final_rcx.log)

# Timing and clock arrivals of the final layout
final-report: $(LAYOUT_DIR)/reports/final_arrivals.tsv

$(LAYOUT_DIR)/final_report.inputs: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef flow/final_report.tcl \
		flow/clock_arrivals.tcl $(STAGE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/reports/final_arrivals.tsv: $(LAYOUT_DIR)/final_report.inputs
	$(call run_stage,final_report,flow/final_report.tcl)

# Picture of the routed design, drawn by OpenROAD from the DEF
final-picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -exit -no_init flow/picture.tcl \
		> $(LAYOUT_DIR)/picture_final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture_final.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/picture_final.log

# Hand-off views
# finish writes the GDS, both netlists and the abstract. The constraints of
# each mode are resolved on the extracted layout, and each Liberty view is
# written from them in a session of its own mode and corner.
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_power.v $(VIEW_DIR)/$(TOP).lef \
	$(VIEW_DIR)/$(TOP).spef $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) $(VIEW_LIBS)

views: $(LAYOUT_DIR)/reports/final_arrivals.tsv $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_power.v $(VIEW_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final.odb
	@test -s $@ || { echo "views: finish wrote no $@"; exit 1; }

$(LAYOUT_DIR)/view_sdc_%.inputs: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef flow/view_sdc.tcl build/tech/kit.tcl \
		$(CONSTRAINT_DIR)/ogp_%.sdc $(wildcard $(CONSTRAINT_DIR)/grade.sdc) /opt/signoff/sdc.tcl FORCE
	$(stamp_inputs)

.PRECIOUS: $(LAYOUT_DIR)/view_sdc_%.inputs

$(VIEW_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/view_sdc_%.inputs
	@echo "views: $* constraints, log in $(LAYOUT_DIR)/view_sdc_$*.log"
	VIEW_MODE=$* $(PNR) -exit flow/view_sdc.tcl > $(LAYOUT_DIR)/view_sdc_$*.log 2>&1 \
		|| { tail -40 $(LAYOUT_DIR)/view_sdc_$*.log; exit 1; }
	@grep "^view_sdc: " $(LAYOUT_DIR)/view_sdc_$*.log

# $(1) mode, $(2) corner
define liberty_view
$(LAYOUT_DIR)/view_$(1)_$(2).inputs: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(TOP).spef $(VIEW_DIR)/$(TOP)_$(1).sdc \
		flow/timing_model.tcl tools/views_hook.tcl build/tech/kit.tcl FORCE
	$$(stamp_inputs)

$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(LAYOUT_DIR)/view_$(1)_$(2).inputs
	@echo "views: $(1) mode at $(2), log in $(LAYOUT_DIR)/view_$(1)_$(2).log"
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_HOOK=tools/views_hook.tcl $(PNR) -exit flow/timing_model.tcl \
		> $(LAYOUT_DIR)/view_$(1)_$(2).log 2>&1 \
		|| { tail -40 $(LAYOUT_DIR)/view_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# Figures that sign-off does not measure
# Every check runs, and the rule fails at the end if any missed.
figures: $(FIGURE_DIR)/figures.txt

$(FIGURE_DIR)/figures.inputs: $(LAYOUT_DIR)/final.odb $(CORRELATION_LAYOUT_DIR)/route.odb $(VIEW_DIR)/$(TOP).spef \
		$(CORRELATION_VIEW_DIR)/$(TOP).spef $(LAYOUT_DIR)/reports/final_arrivals.tsv \
		$(CORRELATION_LAYOUT_DIR)/reports/route_rcx.spef flow/layout_data.py \
		flow/check_slvt.py flow/check_clock.py flow/check_gates.py flow/check_correlation.py flow/fit_rc.py flow/margins.tcl FORCE
	$(stamp_inputs)

$(FIGURE_DIR)/figures.txt: $(FIGURE_DIR)/figures.inputs
	@mkdir -p $(FIGURE_DIR)
	@rm -f $@; missed=0; \
	run() { name=$$1; shift; echo "figures: $$name"; \
		if "$$@" 2>&1 | tee $(FIGURE_DIR)/$$name.txt; then echo "$$name met" >> $@.new; \
		else echo "$$name missed" >> $@.new; missed=1; fi; }; \
	rm -f $@.new; \
	run slvt $(PYTHON) flow/check_slvt.py --def $(LAYOUT_DIR)/final.def; \
	run clock $(PYTHON) flow/check_clock.py --arrivals $(LAYOUT_DIR)/reports/final_arrivals.tsv; \
	run gates $(PYTHON) flow/check_gates.py --arrivals $(LAYOUT_DIR)/reports/final_gates.tsv --netlist $(LAYOUT_DIR)/final.v \
		--bound $(GATE_BOUND); \
	run correlation $(PYTHON) flow/check_correlation.py --def $(CORRELATION_LAYOUT_DIR)/final.def \
		--guides $(CORRELATION_LAYOUT_DIR)/reports/global_route.guide \
		--estimate $(CORRELATION_LAYOUT_DIR)/reports/global_route_ss.spef --extracted $(CORRELATION_VIEW_DIR)/$(TOP).spef \
		--margins flow/margins.tcl --figures $(CORRELATION_LAYOUT_DIR)/reports --routed route_rcx \
		--report $(FIGURE_DIR)/correlation_report.txt; \
	run layer_rc $(PYTHON) flow/fit_rc.py --def $(CORRELATION_LAYOUT_DIR)/final.def \
		--guides $(CORRELATION_LAYOUT_DIR)/reports/global_route.guide --spef $(CORRELATION_VIEW_DIR)/$(TOP).spef \
		--out $(FIGURE_DIR)/layer_rc_fitted.tcl; \
	cat $@.new; \
	if [ $$missed -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

