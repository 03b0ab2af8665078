# ------------------------------------------------------------------------------
# Makefile  Build of the sdm block
# ------------------------------------------------------------------------------

include flow/settings.mk
include tools/tools.mk

export DESIGN_TOP BUILD REPORTS FLOW_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export LIBS_SS LIBS_FF LIBS_TT DONT_USE_CELLS RTL_SOURCES FLOW_SDC
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN PLACE_SITE
export MACRO_HALO MACRO_CHANNEL MACRO_EDGE_GAP BITMAP_GAP
export MACROS_BITMAP MACROS_WEIGHT MACROS_RING_EVEN MACROS_RING_ODD
export PIN_LAYER_H PIN_LAYER_V PINS_WEST_UPPER PINS_WEST_LOWER PINS_MID_WEST
export PINS_EAST_UPPER PINS_EAST_LOWER PINS_SOUTH_WEST PINS_SOUTH_EAST
export TAP_CELL TAP_DISTANCE SUPPLY_PIN_LAYER TAP_RULE SUPPLY_LAYERS
export SCAN_CHAINS SCAN_FLOP_MAP SCAN_CELLS LOCKUP_CELL LOCKUP_CELLS SYNC_FIRST_STAGE
export PLACE_UTIL_MAX
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PATH_WEIGHT_ROW SLVT_SHARE_MAX

PYTHON = python3
SHELL  = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: all synth floorplan global_place place ci-flow check-floorplan picture equiv \
        cts route final signoff clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the sum of its inputs and settings changes. The stamp
# is rewritten only then, so a new date alone never starts a stage.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.sha256: $(RTL_SOURCES) $(SDC_FILES) $(SYNTH_SCRIPTS) FORCE
	$(call stamp,"$(LIBS_SS)" "$(DONT_USE_CELLS)" "$(DESIGN_TOP)")

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha256
	SYNTH_RESULTS=$(BUILD) SYNTH_REPORTS=$(REPORTS) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_SDC=$(FLOW_SDC) \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	$(PYTHON) flow/vt_mix.py $@ --max $(SLVT_SHARE_MAX) | tee $(REPORTS)/synth_vt.rpt

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid, scan flops
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

FLOORPLAN_SCRIPTS = flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/read_design.tcl

$(BUILD)/2_floorplan.sha256: $(BUILD)/1_synth.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,"$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL)" \
	  "$(MACRO_EDGE_GAP) $(BITMAP_GAP) $(TAP_DISTANCE) $(SCAN_FLOP_MAP)" \
	  "$(PINS_WEST_UPPER) $(PINS_WEST_LOWER) $(PINS_MID_WEST) $(PINS_EAST_UPPER) $(PINS_EAST_LOWER)" \
	  "$(PINS_SOUTH_WEST) $(PINS_SOUTH_EAST) $(MACROS_BITMAP) $(MACROS_WEIGHT) $(MACROS_RING_EVEN) $(MACROS_RING_ODD)")

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(PYTHON) flow/floorplan.py $(BUILD)/1_synth.v -o $(BUILD)/floorplan_plan.tcl | tee $(REPORTS)/floorplan_plan.rpt
	$(PNR_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null

# ------------------------------------------------------------------------------
# Placement: global placement and scan chains, then detailed placement
# ------------------------------------------------------------------------------

global_place: $(BUILD)/3_2_scan.odb

$(BUILD)/3_2_scan.sha256: $(BUILD)/2_floorplan.odb $(SDC_FILES) flow/global_place.tcl flow/scan_stitch.tcl flow/read_design.tcl $(PNR_HOOKS) FORCE
	$(call stamp,"$(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SCAN_CHAINS) $(LOCKUP_CELL) $(SYNC_FIRST_STAGE)")

$(BUILD)/3_2_scan.odb: $(BUILD)/3_2_scan.sha256
	$(PNR_RUN) -log $(LOGS)/3_2_global_place.log flow/global_place.tcl > /dev/null

place: $(BUILD)/3_3_place.odb picture

$(BUILD)/3_3_place.sha256: $(BUILD)/3_2_scan.odb $(SDC_FILES) flow/detail_place.tcl flow/report_paths.tcl flow/read_design.tcl $(PNR_HOOKS) FORCE
	$(call stamp,"$(SIGNAL_LAYERS) $(PATH_WEIGHT_ROW)")

$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.sha256
	$(PNR_RUN) -log $(LOGS)/3_3_place.log flow/detail_place.tcl > /dev/null
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_3_place.def | tee $(REPORTS)/check_floorplan_place.rpt
	$(PYTHON) flow/vt_mix.py $(BUILD)/3_3_place.def --max $(SLVT_SHARE_MAX) | tee $(REPORTS)/place_vt.rpt

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_2_scan.odb
	$(PYTHON) scripts/check_floorplan.py --global-placement $(BUILD)/3_2_scan.def | tee $(REPORTS)/check_floorplan.rpt

ci-flow: check-floorplan

picture: $(BUILD)/3_3_place.png

$(BUILD)/3_3_place.png.sha256: $(BUILD)/3_3_place.odb flow/picture.tcl FORCE
	$(call stamp)

$(BUILD)/3_3_place.png: $(BUILD)/3_3_place.png.sha256
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_3_place.def LAYOUT_PNG=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Clock tree, routing, final views and sign-off follow the placed database
# 3_3_place.odb. Each adds its stamp, script and target here.
cts route final signoff:
	@echo "$@: not part of the flow yet" >&2; exit 1

clean:
	rm -rf $(BUILD)/*

FORCE:

.DELETE_ON_ERROR:
