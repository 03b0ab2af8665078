# ------------------------------------------------------------------------------
# Makefile  Build of the sdm block
# ------------------------------------------------------------------------------

include flow/settings.mk
include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk

export DESIGN_TOP BUILD REPORTS FLOW_THREADS CLK_PERIOD PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SIGNOFF_HOME
export LIBS_SS LIBS_FF LIBS_TT DONT_USE_CELLS RTL_SOURCES FLOW_SDC
export DIE_AREA CORE_AREA CORE_UTILIZATION CORE_UTILIZATION_MAX ASPECT_RATIO PLACE_SITE
export MACRO_HALO MACRO_CHANNEL MACRO_EDGE_GAP EAST_GAP BITMAP_GAP MACRO_GATE_CELL
export MACROS_BITMAP MACROS_WEIGHT MACROS_RING_EVEN MACROS_RING_ODD MACROS_DATA_INWARD
export PIN_LAYER_H PIN_LAYER_V PINS_WEST_UPPER PINS_WEST_LOWER PINS_MID_WEST
export PINS_EAST_UPPER PINS_EAST_LOWER PINS_SOUTH_WEST PINS_SOUTH_EAST PIN_GROUP_GAP STRAP_PAIR_WIDTH
export TAP_CELL TAP_DISTANCE SUPPLY_PIN_LAYER TAP_RULE SUPPLY_LAYERS
export SCAN_CHAINS SCAN_FLOP_MAP SCAN_CELLS LOCKUP_CELL LOCKUP_CELLS SYNC_FIRST_STAGE
export PLACE_UTIL_MAX
export FINAL_SOURCE FILL_CELLS PHYSICAL_CELLS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW BITMAP_CLOCK_LEAD MACRO_GATE_DELAY MACRO_CLOCK_TOLERANCE MACRO_GATE_REACH CLOCK_TRIM_BUFFERS CLOCK_INSERTION_MAX CLOCK_SKEW_MAX PORT_SKEW_MAX SETUP_MARGIN HOLD_MARGIN ROUTE_TIME_LIMIT
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PATH_WEIGHT_ROW SLVT_SHARE_MAX BITMAP_TAG_PORTS

PYTHON = python3
SHELL  = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: all ci ci-function ci-early synth floorplan global_place place ci-flow check-floorplan picture equiv \
        cts route eco final views check-views check-abstract check-top-route commit-views signoff clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the sum of its inputs and settings changes. The stamp
# is rewritten only then, so a new date alone never starts a stage. The
# flow's clock period counts as a setting of every stage.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1) "clock period $(CLK_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# committed_file(commit, path): the file as that commit holds it, read from
# version control at every run and written to the target only when its content
# changes
define committed_file
	@mkdir -p $(@D)
	git show $(1):$(2) > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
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

# The released abstract, whose pins the floorplan places and the abstract
# check compares, is read from version control anew at every run. The copy is
# rewritten only when it changes.
RELEASED_NAME = release 2.0
RELEASED_LEF  = $(BUILD)/released_$(DESIGN_TOP).lef

$(RELEASED_LEF): FORCE
	$(call committed_file,$(RELEASED_COMMIT),$(RELEASED_ABSTRACT))

FLOORPLAN_SCRIPTS = flow/floorplan.py flow/floorplan.tcl flow/macro_gates.tcl flow/macro_clocks.tcl flow/pdn.tcl flow/scan_swap.tcl flow/read_design.tcl

$(BUILD)/2_floorplan.sha256: $(BUILD)/1_synth.v $(RELEASED_LEF) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,"$(DIE_AREA) $(CORE_AREA) $(CORE_UTILIZATION_MAX) $(MACRO_HALO) $(MACRO_CHANNEL)" \
	  "$(MACRO_EDGE_GAP) $(BITMAP_GAP) $(MACRO_GATE_CELL) $(TAP_DISTANCE) $(SCAN_FLOP_MAP)" \
	  "$(PINS_WEST_UPPER) $(PINS_WEST_LOWER) $(PINS_MID_WEST) $(PINS_EAST_UPPER) $(PINS_EAST_LOWER)" \
	  "$(PINS_SOUTH_WEST) $(PINS_SOUTH_EAST) $(MACROS_BITMAP) $(MACROS_WEIGHT) $(MACROS_RING_EVEN) $(MACROS_RING_ODD)" \
	  "$(MACROS_DATA_INWARD) $(EAST_GAP) $(PIN_GROUP_GAP) $(STRAP_PAIR_WIDTH)")

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(PYTHON) flow/floorplan.py $(BUILD)/1_synth.v --pins $(RELEASED_LEF) -o $(BUILD)/floorplan_plan.tcl \
	  | tee $(REPORTS)/floorplan_plan.rpt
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

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function checks of the sign-off command in both grades, the own RTL checks
# (latency, reset to known outputs, the register port across resets, the
# reference model, the lockstep against release 2.0), the flow through global
# placement at 833 ps with its checks, equivalence of that netlist with the
# RTL, and the early sign-off of the placed constraints and taps in both
# grades. Every step runs; the target fails if any failed, and the last line
# counts them.
CI_STEPS = ci-function check-latency check-reset-x check-cfg-port check-model check-lockstep ci-flow equiv ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both grades share the RTL, so mutants and coverage run once, at 1.125 GHz.
ci-function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out build/signoff/$(DESIGN_TOP)-function
	signoff run signoff/$(DESIGN_TOP)_1200.toml --only lock,design,bench -j 8 \
	  --out build/signoff/$(DESIGN_TOP)_1200-function

ci-early: $(BUILD)/3_2_scan.odb
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; \
	  signoff run signoff/$$name.toml --early $(BUILD)/3_2_scan.def -j 8 --out build/signoff/$$name-early || exit 1; \
	done

picture: $(BUILD)/3_3_place.png

$(BUILD)/3_3_place.png.sha256: $(BUILD)/3_3_place.odb flow/picture.tcl FORCE
	$(call stamp)

$(BUILD)/3_3_place.png: $(BUILD)/3_3_place.png.sha256
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_3_place.def LAYOUT_PNG=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

REPORT_SCRIPTS = flow/report_timing.tcl flow/report_clock.tcl flow/report_paths.tcl

$(BUILD)/4_cts.sha256: $(BUILD)/3_3_place.odb $(SDC_FILES) flow/cts.tcl flow/macro_clocks.tcl flow/read_design.tcl $(REPORT_SCRIPTS) $(PNR_HOOKS) FORCE
	$(call stamp,"$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_WIRE_LAYER) $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(BITMAP_TAG_PORTS)" \
	  "$(BITMAP_CLOCK_LEAD) $(MACRO_GATE_DELAY) $(MACRO_CLOCK_TOLERANCE) $(MACRO_GATE_REACH) $(PORT_SKEW_MAX) $(CLOCK_TRIM_BUFFERS)")

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sha256
	$(PNR_RUN) -log $(LOGS)/4_cts.log flow/cts.tcl > /dev/null
	$(PYTHON) flow/clock_limits.py $(REPORTS)/cts_clock.rpt --insertion $(CLOCK_INSERTION_MAX) --skew $(CLOCK_SKEW_MAX) \
	  | tee $(REPORTS)/cts_clock_limits.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.sha256: $(BUILD)/4_cts.odb $(SDC_FILES) flow/global_route.tcl flow/read_design.tcl $(REPORT_SCRIPTS) $(PNR_HOOKS) FORCE
	$(call stamp,"$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(BITMAP_TAG_PORTS)")

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.sha256
	$(PNR_RUN) -log $(LOGS)/5_1_grt.log flow/global_route.tcl > /dev/null

$(BUILD)/5_2_route.sha256: $(BUILD)/5_1_grt.odb $(SDC_FILES) flow/detail_route.tcl flow/read_design.tcl $(REPORT_SCRIPTS) $(PNR_HOOKS) FORCE
	$(call stamp,"$(SIGNAL_LAYERS) $(ROUTE_TIME_LIMIT)")

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.sha256
	$(PNR_RUN) -log $(LOGS)/5_2_route.log flow/detail_route.tcl > /dev/null
	$(PYTHON) flow/clock_limits.py $(REPORTS)/route_clock.rpt --insertion $(CLOCK_INSERTION_MAX) --skew $(CLOCK_SKEW_MAX) \
	  | tee $(REPORTS)/route_clock_limits.rpt

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.sha256: $(BUILD)/5_2_route.odb $(SDC_FILES) flow/eco.tcl flow/read_design.tcl $(REPORT_SCRIPTS) $(PNR_HOOKS) FORCE
	$(call stamp,"$(SIGNAL_LAYERS) $(ROUTE_TIME_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(BITMAP_TAG_PORTS)")

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.sha256
	$(PNR_RUN) -log $(LOGS)/5_3_eco.log flow/eco.tcl > /dev/null

# ------------------------------------------------------------------------------
# Final database, netlist, GDS and picture
# ------------------------------------------------------------------------------

final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/6_final.sha256: $(BUILD)/$(FINAL_SOURCE).odb $(SDC_FILES) flow/final.tcl flow/read_design.tcl $(REPORT_SCRIPTS) $(PNR_HOOKS) FORCE
	$(call stamp,"$(FINAL_SOURCE) $(FILL_CELLS) $(PHYSICAL_CELLS)")

$(BUILD)/6_final.odb: $(BUILD)/6_final.sha256
	$(PNR_RUN) -log $(LOGS)/6_final.log flow/final.tcl > /dev/null
	$(PYTHON) flow/vt_mix.py $(BUILD)/6_final.def --max $(SLVT_SHARE_MAX) | tee $(REPORTS)/final_vt.rpt

$(BUILD)/6_final.gds.sha256: $(BUILD)/6_final.odb flow/stream_gds.py FORCE
	$(call stamp,"$(LAYER_TECH) $(CELL_GDS) $(GDS_BLACK_BOXES)")

$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.sha256
	klayout -zz -r flow/stream_gds.py -rd tech=$(LAYER_TECH) -rd tech_lef=$(TECH_LEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd def_file=$(BUILD)/6_final.def -rd top=$(DESIGN_TOP) -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_BLACK_BOXES)' -rd out=$@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

$(BUILD)/6_final.png.sha256: $(BUILD)/6_final.odb flow/picture.tcl FORCE
	$(call stamp)

# Signal routing with the supply straps hidden, at full size for review and
# small for the README
$(BUILD)/6_final.png: $(BUILD)/6_final.png.sha256
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PNG=$@ LAYOUT_HIDE="M1 M8 M9" \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PNG=$(BUILD)/6_final_small.png LAYOUT_HIDE="M1 M8 M9" \
	  LAYOUT_RESOLUTION=0.3 openroad -exit -no_splash flow/picture.tcl >> $(LOGS)/picture_final.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS        = $(BUILD)/views
ABSTRACT_RAW = $(VIEWS)/$(DESIGN_TOP)_raw.lef

# Sign-off configuration and clock period in ps of each grade
GRADES = $(DESIGN_TOP):889 $(DESIGN_TOP)_1200:833

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(VIEWS)/$(DESIGN_TOP).lef \
       $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(firstword $(subst :, ,$(grade)))_$(mode).sdc)) \
       $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).gds

$(VIEWS)/views.sha256: $(BUILD)/6_final.odb $(SDC_FILES) flow/views.tcl flow/views_sdc.tcl flow/view_header.py \
                       flow/read_design.tcl $(REPORT_SCRIPTS) FORCE
	$(call stamp,"$(VIEW_CORNERS) $(VIEW_MODES)")

# Each corner in a session of its own; the slow one also writes the raw
# abstract, which keeps every shape the writer gives.
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/views.sha256
	VIEW_CORNER=$* FLOW_SDC=constraints/func.sdc $(PNR_RUN) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null
	$(PYTHON) flow/view_header.py $@ --title "Timing model of $(DESIGN_TOP), corner $*"

$(ABSTRACT_RAW): $(VIEWS)/$(DESIGN_TOP)_ss.lib
	@test -f $@

# M1 to M7 obstructed over the whole block but for the pin cut-outs, so that
# the top routes around the block; M8, V8 and M9 as written
$(VIEWS)/$(DESIGN_TOP).lef: $(ABSTRACT_RAW) flow/abstract_full.py
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/abstract_full.py $< --tech-lef $(TECH_LEF) --title "Abstract of $(DESIGN_TOP)" -o $@ \
	  | tee $(REPORTS)/abstract_full.rpt

# The constraints of each mode at each grade's period: NAME_MODE.sdc, with
# NAME the grade's sign-off configuration
define view_sdc
$(VIEWS)/$(1)_$(3).sdc: $(VIEWS)/views.sha256
	CLK_PERIOD=$(2) VIEW_MODE=$(3) VIEW_SDC=$$@ FLOW_SDC=constraints/$(3).sdc \
	  $$(PNR_RUN) -log $$(LOGS)/views_$(1)_$(3)_sdc.log flow/views_sdc.tcl > /dev/null
endef
$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call view_sdc,$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade))),$(mode)))))

$(VIEWS)/$(DESIGN_TOP).v: $(VIEWS)/views.sha256
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# As the top reads them: the block's own port timing at each corner, a top
# with two instances linked against the abstract and each Liberty and timed
# at each grade's period, then the checks of abstract, Liberty and top
# against the layout
VIEWS_CHECK  = $(BUILD)/views_check
TOP_PERIODS  = 889 833
TOP_REPORTS  = $(foreach corner,$(VIEW_CORNERS),$(foreach period,$(TOP_PERIODS),$(VIEWS_CHECK)/top_$(corner)_$(period).rpt))

$(VIEWS_CHECK)/block_%.tsv: $(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEWS)/$(DESIGN_TOP).v flow/check_views_block.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS)/$(DESIGN_TOP).v VIEW_SPEF=$(VIEWS)/$(DESIGN_TOP)_$*.spef \
	  VIEW_SDC=constraints/func.sdc BLOCK_TSV=$@ $(PNR_RUN) -log $(@D)/block_$*.log flow/check_views_block.tcl > /dev/null

# One session for each corner and period. The top clocks its neighbouring
# registers at sign-off's mean register arrival for the corner, from the
# last sign-off run of the period's grade.
grade_of = $(firstword $(subst :, ,$(filter %:$(1),$(GRADES))))
signoff_arrival = $(shell $(PYTHON) flow/signoff_figure.py build/signoff/$(call grade_of,$(1))/report.json \
                    clock_arrival_$(2)_func_$(3)_ns)

define top_report
$(VIEWS_CHECK)/top_$(1)_$(2).rpt: $(VIEWS)/$(DESIGN_TOP)_$(1).lib $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v \
                                  flow/check_views_top.tcl flow/signoff_figure.py $(SDC_FILES) \
                                  build/signoff/$(call grade_of,$(2))/report.json
	@mkdir -p $$(@D)
	CLK_PERIOD=$(2) VIEW_CORNER=$(1) VIEW_NETLIST=$(VIEWS)/$(DESIGN_TOP).v VIEW_LEF=$(VIEWS)/$(DESIGN_TOP).lef \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_TOP)_$(1).lib TOP_DIR=$$(@D) \
	  TOP_CLK_ARRIVAL=$$(call signoff_arrival,$(2),clk,$(shell echo $(1) | tr a-z A-Z)) \
	  TOP_CFG_ARRIVAL=$$(call signoff_arrival,$(2),cfg_clk,$(shell echo $(1) | tr a-z A-Z)) \
	  $$(PNR_RUN) -log $$(@D)/top_$(1)_$(2).log flow/check_views_top.tcl > /dev/null
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach period,$(TOP_PERIODS),$(eval $(call top_report,$(corner),$(period)))))

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/block_$(corner).tsv) $(TOP_REPORTS)
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/check_views.py --def $(BUILD)/6_final.def --lef $(VIEWS)/$(DESIGN_TOP).lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner):$(VIEWS)/$(DESIGN_TOP)_$(corner).lib \
	  --block $(corner):$(VIEWS_CHECK)/block_$(corner).tsv \
	  $(foreach period,$(TOP_PERIODS),--top $(corner):$(period):$(VIEWS_CHECK)/top_$(corner)_$(period).rpt)) \
	  --periods "$(TOP_PERIODS)" | tee $(REPORTS)/check_views.rpt

# ------------------------------------------------------------------------------
# Abstract against the released one
# ------------------------------------------------------------------------------

# Size, pins, pin order and pin shapes against the released abstract, which
# is read from version control, then the cover of M1 to M7, the block's own
# metal by its outline and in the cut-outs, and a read of the abstract in
# OpenROAD and in the router
.PHONY: check-abstract check-top-route
check-abstract: $(VIEWS)/$(DESIGN_TOP).lef $(ABSTRACT_RAW) $(RELEASED_LEF) $(BUILD)/6_final.def \
                flow/check_abstract.py flow/read_abstract.tcl flow/route_shapes.py
	@mkdir -p $(REPORTS) $(LOGS)
	$(PYTHON) flow/check_abstract.py $< --reference $(RELEASED_LEF) --release "$(RELEASED_NAME)" \
	  --raw $(ABSTRACT_RAW) --plan $(BUILD)/floorplan_plan.tcl --tech-lef $(TECH_LEF) --def $(BUILD)/6_final.def \
	  | tee $(REPORTS)/check_abstract.rpt
	ABSTRACT_LEF=$< $(CHECK_RUN) flow/read_abstract.tcl > $(LOGS)/read_abstract_openroad.log 2>&1 \
	  || { tail -20 $(LOGS)/read_abstract_openroad.log; exit 1; }
	ABSTRACT_LEF=$< $(PNR_RUN) flow/read_abstract.tcl > $(LOGS)/read_abstract_router.log 2>&1 \
	  || { tail -20 $(LOGS)/read_abstract_router.log; exit 1; }
	@for reader in openroad router; do \
	  if grep -e '^\[ERROR' -e '^\[WARNING' $(LOGS)/read_abstract_$$reader.log; then exit 1; fi; \
	  grep '^abstract ' $(LOGS)/read_abstract_$$reader.log | sed "s/^/$$reader: /"; \
	done | tee -a $(REPORTS)/check_abstract.rpt

# ------------------------------------------------------------------------------
# Routed two-instance top
# ------------------------------------------------------------------------------

# Both instances side by side, every signal pin wired to a top pin by the
# router on M2 to M7 (M1 is left to the cells' pins, M8 and M9 to the
# supply), then the router's and OpenROAD's violation counts, the wires
# against the block outlines and the connection of every pin
TOP_ROUTE_DIR     = $(BUILD)/top_route
TOP_ROUTE_LAYERS  = M2-M7
TOP_ROUTE_THREADS = 4

$(TOP_ROUTE_DIR)/%/top_route.def: FLOW_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_ROUTE_DIR)/%/top_route.def: flow/top_route.tcl flow/top_drc.tcl
	@mkdir -p $(@D)
	TOP_LEF=$(TOP_LEF) TOP_DIR=$(@D) TOP_LAYERS=$(TOP_ROUTE_LAYERS) $(PNR_RUN) -log $(@D)/top_route.log flow/top_route.tcl > /dev/null
	TOP_LEF=$(TOP_LEF) TOP_DEF=$@ TOP_DRC=$(@D)/openroad_drc.rpt $(CHECK_RUN) flow/top_drc.tcl > $(@D)/openroad_drc.log 2>&1 \
	  || { tail -20 $(@D)/openroad_drc.log; exit 1; }

$(TOP_ROUTE_DIR)/views/top_route.def: TOP_LEF = $(VIEWS)/$(DESIGN_TOP).lef
$(TOP_ROUTE_DIR)/views/top_route.def: $(VIEWS)/$(DESIGN_TOP).lef

top_route_check = $(PYTHON) flow/top_check.py --def $(1)/top_route.def --lef $(2) --tech-lef $(TECH_LEF) \
  --summary $(1)/top_route.rpt --router-drc $(1)/top_route_drc.rpt --openroad-drc $(1)/openroad_drc.rpt

check-top-route: $(TOP_ROUTE_DIR)/views/top_route.def flow/top_check.py flow/route_shapes.py
	@mkdir -p $(REPORTS)
	$(call top_route_check,$(TOP_ROUTE_DIR)/views,$(VIEWS)/$(DESIGN_TOP).lef) | tee $(REPORTS)/check_top_route.rpt

# ------------------------------------------------------------------------------
# Each views check on an input that it must reject
# ------------------------------------------------------------------------------

# An obstruction on an implant layer, and the rising setup of llr1_ready 15 ps
# low, which a comparison of the larger edge alone let pass, and a top report
# with negative setup slack. The abstract with
# one pin moved by a track, with a 2 um hole in M5, with M3 open, and against
# a release that can't be read. The top routed on release 1.2's abstract,
# whose cut-outs the router finds too narrow beside its wide obstruction, and
# the routed top with one wire pushed 20 um into a block, with one net's
# wiring removed, and with a violation report in another form.
.PHONY: check-views-bad
own-checks-bad: check-views-bad

# Release 1.2's abstract, whose cut-outs beside its wide obstruction the
# router finds too narrow, read from version control
NARROW_COMMIT   = 85f9f79
NARROW_ABSTRACT = views/eco1/sdm.lef
NARROW_LEF      = $(TOP_ROUTE_DIR)/narrow_$(DESIGN_TOP).lef

$(NARROW_LEF): FORCE
	$(call committed_file,$(NARROW_COMMIT),$(NARROW_ABSTRACT))

$(TOP_ROUTE_DIR)/released/top_route.def: TOP_LEF = $(NARROW_LEF)
$(TOP_ROUTE_DIR)/released/top_route.def: $(NARROW_LEF)

check-views-bad: $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP)_ss.lib $(VIEWS_CHECK)/block_ss.tsv $(ABSTRACT_RAW) $(TOP_REPORTS) \
                 $(RELEASED_LEF) $(TOP_ROUTE_DIR)/views/top_route.def $(TOP_ROUTE_DIR)/released/top_route.def
	@mkdir -p $(BAD)
	$(PYTHON) tests/cases/make_bad_views.py $(BAD) --lef $(VIEWS)/$(DESIGN_TOP).lef --lib $(VIEWS)/$(DESIGN_TOP)_ss.lib
	$(call expect_failure,views_obs,$(PYTHON) flow/check_views.py --def $(BUILD)/6_final.def --lef $(BAD)/bad_obs.lef \
	  --lib ss:$(VIEWS)/$(DESIGN_TOP)_ss.lib,outside M1 to M9)
	$(call expect_failure,views_edge,$(PYTHON) flow/check_views.py --def $(BUILD)/6_final.def --lef $(VIEWS)/$(DESIGN_TOP).lef \
	  --lib ss:$(BAD)/bad_edge.lib --block ss:$(VIEWS_CHECK)/block_ss.tsv,llr1_ready/clk rise)
	sed 's/^setup_wns .*/setup_wns     -5.00/' $(VIEWS_CHECK)/top_ss_$(firstword $(TOP_PERIODS)).rpt \
	  > $(BAD)/top_ss_$(firstword $(TOP_PERIODS)).rpt
	$(call expect_failure,views_top_slack,$(PYTHON) flow/check_views.py --def $(BUILD)/6_final.def --lef $(VIEWS)/$(DESIGN_TOP).lef \
	  --lib ss:$(VIEWS)/$(DESIGN_TOP)_ss.lib --block ss:$(VIEWS_CHECK)/block_ss.tsv \
	  --top ss:$(firstword $(TOP_PERIODS)):$(BAD)/top_ss_$(firstword $(TOP_PERIODS)).rpt --periods $(firstword $(TOP_PERIODS)),FAIL  top ss)
	$(PYTHON) tests/cases/make_bad_abstract.py $(VIEWS)/$(DESIGN_TOP).lef $(BAD)
	$(call expect_failure,abstract_pin,$(PYTHON) flow/check_abstract.py $(BAD)/bad_moved_pin.lef --reference $(RELEASED_LEF) \
	  --release "$(RELEASED_NAME)" --raw $(ABSTRACT_RAW) --plan $(BUILD)/floorplan_plan.tcl --tech-lef $(TECH_LEF),pin places .* cfg_ack)
	$(call expect_failure,abstract_hole,$(PYTHON) flow/check_abstract.py $(BAD)/bad_m5_hole.lef --reference $(RELEASED_LEF) \
	  --release "$(RELEASED_NAME)" --raw $(ABSTRACT_RAW) --plan $(BUILD)/floorplan_plan.tcl --tech-lef $(TECH_LEF),M5 open outside the pin cut-outs)
	$(call expect_failure,abstract_open,$(PYTHON) flow/check_abstract.py $(BAD)/bad_m3_open.lef --reference $(RELEASED_LEF) \
	  --release "$(RELEASED_NAME)" --raw $(ABSTRACT_RAW) --plan $(BUILD)/floorplan_plan.tcl --tech-lef $(TECH_LEF),M3 open outside the pin cut-outs)
	$(call expect_failure,abstract_release,rm -f $(BAD)/released.lef && $(MAKE) --no-print-directory $(BAD)/released.lef \
	  RELEASED_LEF=$(BAD)/released.lef RELEASED_COMMIT=0000000,fatal)
	$(PYTHON) tests/cases/make_bad_route.py $(TOP_ROUTE_DIR)/views $(BAD) --instance u_sdm0 --lef $(VIEWS)/$(DESIGN_TOP).lef
	$(call expect_failure,top_released,$(call top_route_check,$(TOP_ROUTE_DIR)/released,$(NARROW_LEF)),router markers .* Metal Spacing)
	$(call expect_failure,top_crossing,$(call top_route_check,$(BAD)/top_crossing,$(VIEWS)/$(DESIGN_TOP).lef),outline crossings .* in u_sdm0)
	$(call expect_failure,top_open,$(call top_route_check,$(BAD)/top_open,$(VIEWS)/$(DESIGN_TOP).lef),nets open)
	$(call expect_failure,top_report,$(call top_route_check,$(BAD)/top_report,$(VIEWS)/$(DESIGN_TOP).lef),lines unread)
	sed 's/^clk  /clk2 /' $(PIN_TABLE) > $(BAD)/pins.rst
	$(call expect_failure,pin_table,$(MAKE) --no-print-directory check-pin-table PIN_TABLE=$(BAD)/pins.rst,differs from the table)

# The release's abstract and Liberty, under version control. Sign-off's
# rebuilt check holds them equal to a fresh build.
COMMITTED_VIEWS = $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib)

commit-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# Every pin's place for the integration notes, a table generated from the
# committed abstract; the check fails when the committed table is stale.
PIN_TABLE = doc/pins.rst

.PHONY: pin-table check-pin-table
pin-table: views/$(DESIGN_TOP).lef flow/pin_table.py
	$(PYTHON) flow/pin_table.py views/$(DESIGN_TOP).lef -o $(PIN_TABLE)

check-pin-table: views/$(DESIGN_TOP).lef flow/pin_table.py
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/pin_table.py views/$(DESIGN_TOP).lef -o $(REPORTS)/pins.rst
	@cmp -s $(REPORTS)/pins.rst $(PIN_TABLE) && echo "PASS  $(PIN_TABLE) as generated from the abstract" \
	  || { echo "FAIL  $(PIN_TABLE) differs from the table of views/$(DESIGN_TOP).lef (make pin-table)"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The one layout, then for each grade the command, and the own checks of
# both grades and the read-back of the views, abstract and routed top. All
# run, and the target fails if any fails. SIGNOFF_ARGS passes --record or
# --release to both runs of the command.
SIGNOFF_ARGS ?=

signoff: final views
	status=0; \
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; \
	  signoff run signoff/$$name.toml $(SIGNOFF_ARGS) --out build/signoff/$$name || status=1; \
	done; \
	$(MAKE) --no-print-directory power-tables || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -j 3 check-views check-abstract check-top-route check-pin-table || status=1; \
	exit $$status

# The power tables of the specification, by macro and by cell class, summed
# from each grade's last sign-off run and checked against its totals
.PHONY: power-tables
power-tables:
	@mkdir -p $(REPORTS)
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; \
	  $(PYTHON) scripts/power_table.py --build build/signoff/$$name --limits signoff/$$name.limits.toml \
	    --run "the last $$name sign-off run" > $(REPORTS)/power_$$name.rpt || exit 1; \
	done

# Further draws of sign-off's drc check on the final GDS. The check runs the
# deck on a share of the die's windows of 10 um; --seed draws others. Each
# draw has its own output folder and a pinned core count, DRC_DRAW_JOBS at a
# time; the 40 draws take about two hours on 12 cores. The table compares
# every draw with the release run's draw (the last sign-off run of the
# 1.125 GHz grade, which must exist) and counts the windows covered together
# (scripts/drc_windows.py, scripts/drc_draws.py).
# The GDS is not rebuilt here: make final or make signoff first.
DRC_SEEDS       ?= $(shell seq 1 40)
DRC_DRAW_JOBS   ?= 4
DRC_DRAW_CORES  ?= 3
DRC_WINDOW_UM    = 10
DRC_DRAWS        = build/drc_draws
DRC_RELEASE_RUN ?= build/signoff/sdm
DRC_DRAW_DIRS    = $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/seed_$(seed))

.PHONY: drc-draws drc-draws-table
drc-draws:
	@test -f $(BUILD)/6_final.gds || { echo "drc-draws: no $(BUILD)/6_final.gds: run make final first"; exit 1; }
	@mkdir -p $(DRC_DRAWS)
	status=0; \
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_DRAW_JOBS) -I{} sh -c \
	  'signoff run signoff/sdm.toml --only drc --seed {} -j $(DRC_DRAW_CORES) --out $(DRC_DRAWS)/seed_{} \
	     > $(DRC_DRAWS)/seed_{}.log 2>&1; rc=$$?; echo "seed {}: exit $$rc: $$(tail -1 $(DRC_DRAWS)/seed_{}.log)"; exit $$rc' \
	  || status=1; \
	$(MAKE) --no-print-directory drc-draws-table || status=1; \
	$(MAKE) --no-print-directory drc-draws-bad || status=1; \
	exit $$status

drc-draws-table:
	@test -f $(DRC_RELEASE_RUN)/report.json || { echo "drc-draws: no release run in $(DRC_RELEASE_RUN)"; exit 1; }
	@mkdir -p $(REPORTS)
	klayout -b -r scripts/drc_windows.py -rd runs="$(DRC_RELEASE_RUN) $(DRC_DRAW_DIRS)" \
	  -rd die="$(wordlist 3,4,$(DIE_AREA))" -rd window=$(DRC_WINDOW_UM) -rd tech=$(LAYER_TECH) \
	  -rd out=$(DRC_DRAWS)/windows.tsv
	python3 scripts/drc_draws.py --release $(DRC_RELEASE_RUN) $(foreach seed,$(DRC_SEEDS),--draw $(seed)=$(DRC_DRAWS)/seed_$(seed)) \
	  --windows $(DRC_DRAWS)/windows.tsv --die "$(wordlist 3,4,$(DIE_AREA))" --window $(DRC_WINDOW_UM) \
	  --def $(BUILD)/6_final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) | tee $(REPORTS)/drc_draws.rpt

# The table fails on a draw with a judged marker, on a marker line that it
# can't read, on a draw that misses a window and on a draw without its note on
# the windows; the window reader fails on a folder without window files.
DRC_DRAW_TABLE = python3 scripts/drc_draws.py --release $(DRC_RELEASE_RUN) --windows $(BAD)/drc_draws/windows.tsv \
                 --die "$(wordlist 3,4,$(DIE_AREA))" --window $(DRC_WINDOW_UM) --draw 1=$(BAD)/drc_draws

.PHONY: drc-draws-bad
drc-draws-bad:
	@test -f $(DRC_DRAWS)/windows.tsv || { echo "drc-draws-bad: no $(DRC_DRAWS)/windows.tsv: run make drc-draws-table"; exit 1; }
	@mkdir -p $(BAD)/drc_draws
	python3 tests/cases/make_bad_drc_draws.py $(DRC_RELEASE_RUN) $(DRC_DRAWS)/windows.tsv $(BAD)/drc_draws
	$(call expect_failure,drc_judged_marker,$(DRC_DRAW_TABLE)/judged_marker,FAIL drc in seed 1)
	$(call expect_failure,drc_marker_line,$(DRC_DRAW_TABLE)/marker_line,not a marker line)
	$(call expect_failure,drc_window_missing,$(DRC_DRAW_TABLE)/window_missing,49 window files)
	$(call expect_failure,drc_window_note,$(DRC_DRAW_TABLE)/window_note,no note on the windows)
	$(call expect_failure,drc_no_windows,klayout -b -r scripts/drc_windows.py -rd runs=$(BAD)/drc_draws/judged_marker \
	  -rd die="$(wordlist 3,4,$(DIE_AREA))" -rd window=$(DRC_WINDOW_UM) -rd tech=$(LAYER_TECH) -rd out=$(BAD)/drc_draws/none.tsv,no drc/window)

clean:
	rm -rf $(BUILD)/*

FORCE:

.DELETE_ON_ERROR:
