# Layout through placement: floorplan, scan swap, pins, power grid, placement, picture

PNR ?= laypnr
OPENROAD ?= openroad

LAYOUT_DIR ?= build/layout
NETLIST ?= build/synth/ogp.v
SDC_FILE ?= constraints/ogp_func.sdc
SPARE_CELLS ?= 1
export LAYOUT_DIR NETLIST SDC_FILE SPARE_CELLS

# The speed grade file that the constraints source, where a release has one
SDC_SOURCES := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))grade.sdc)

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_SOURCES) /opt/signoff/sdc.tcl build/tech/kit.tcl \
	flow/views.tcl flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(SDC_SOURCES) /opt/signoff/sdc.tcl build/tech/kit.tcl \
	flow/views.tcl flow/settings.tcl flow/scan.tcl flow/place.tcl flow/spares.tcl flow/layer_rc.tcl flow/margins.tcl \
	tools/estimate.tcl

.PHONY: floorplan place picture FORCE

# Stamp each stage's inputs by their content
# The stamp is rewritten only when a hash differs, so a stage runs again
# only when what it reads has changed, not when a file was merely touched.
# A stage's settings from the environment (stamp_settings) are stamped too,
# the release and the speed grade among them.
stamp_settings = RELEASE=$(RELEASE) GRADE=$(GRADE)

define stamp_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(stamp_settings),echo "$(stamp_settings)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a layout stage, keeping its log
# $(1) stage name, $(2) script
define run_stage
	@echo "$(1): running $(2), log in $(LAYOUT_DIR)/$(1).log"
	ESTIMATE_SETTINGS=tools/estimate.tcl ROUTE_SETTINGS=tools/route_settings.tcl $(PNR) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 \
		|| { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -E "^[a-z_]+: " $(LAYOUT_DIR)/$(1).log | grep -v "^read " || true
endef

# Floorplan, scan swap, pins and power grid
floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(call run_stage,floorplan,flow/floorplan.tcl)

# Placement, scan stitching and repair
place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.inputs: private stamp_settings = RELEASE=$(RELEASE) GRADE=$(GRADE) SPARE_CELLS=$(SPARE_CELLS)
$(LAYOUT_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs
	$(call run_stage,place,flow/place.tcl)

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.odb

# Picture of the placed design
# The router draws no pictures, so OpenROAD reads the DEF and draws it.
picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place $(OPENROAD) -exit -no_init flow/picture.tcl \
		> $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/picture.log

FORCE:
