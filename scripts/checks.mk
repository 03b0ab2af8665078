# ------------------------------------------------------------------------------
# checks.mk  Own checks of the targets that sign-off does not measure
# ------------------------------------------------------------------------------

CHECKS_DIR    ?= $(BUILD)/checks
CHECK_RUN      = openroad -exit -no_splash -threads $(FLOW_THREADS)
CHECK_FILTER   = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^  [A-Z0-9]*x[0-9p]*_ASAP7'

# Newest layout, and newest one with a clock tree
LAYOUT_STAGES  = 3_3_place 4_cts 5_2_route 6_final
TREE_STAGES    = 4_cts 5_2_route 6_final
CHECK_LAYOUT  ?= $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).def)))
TREE_LAYOUT   ?= $(lastword $(wildcard $(foreach stage,$(TREE_STAGES),$(BUILD)/$(stage).def)))
CHECK_CLOCKS   = $(if $(filter $(TREE_LAYOUT),$(CHECK_LAYOUT)),propagated,ideal)

.PHONY: own-checks own-checks-bad check-latency check-reset-x check-fanout check-stage-balance \
        check-clock-tree check-vt check-scan

# ------------------------------------------------------------------------------
# Checks by build stage
# ------------------------------------------------------------------------------

OWN_CHECKS = check-latency check-reset-x \
             $(if $(wildcard $(BUILD)/1_synth.v),check-fanout check-vt) \
             $(if $(wildcard $(SCAN_NETLIST)),check-scan) \
             $(if $(CHECK_LAYOUT),check-stage-balance) \
             $(if $(TREE_LAYOUT),check-clock-tree)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	$(if $(wildcard $(BUILD)/1_synth.v),,echo "not run: fanout, Vt mix (no synthesized netlist)";) \
	$(if $(wildcard $(SCAN_NETLIST)),,echo "not run: scan shift (no stitched netlist)";) \
	$(if $(CHECK_LAYOUT),,echo "not run: stage balance (no placed layout)";) \
	$(if $(TREE_LAYOUT),,echo "not run: clock tree (no layout with a clock tree)";) \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

check-latency: $(CHECKS_DIR)/latency.log
	@mkdir -p $(REPORTS)
	python3 scripts/check_latency.py $< | tee $(REPORTS)/own_latency.rpt

check-reset-x: $(CHECKS_DIR)/reset.log
	@mkdir -p $(REPORTS)
	python3 scripts/check_reset_x.py $< | tee $(REPORTS)/own_reset_x.rpt

# The reset synchronizers feed the synchronous reset tree and are not datapath.
check-fanout: $(BUILD)/1_synth.v
	@mkdir -p $(REPORTS)
	python3 scripts/check_fanout.py $< $(if $(CHECK_LAYOUT),--def $(CHECK_LAYOUT)) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --rtl $(RTL_SOURCES) $(wildcard rtl/models/*.sv) --top $(DESIGN_TOP) --control '*reset_sync.*' \
	  | tee $(REPORTS)/own_fanout.rpt

check-vt: $(BUILD)/1_synth.v
	@mkdir -p $(REPORTS)
	python3 flow/vt_mix.py $(or $(CHECK_LAYOUT),$<) --max $(SLVT_SHARE_MAX) | tee $(REPORTS)/own_vt.rpt

check-scan: $(CHECKS_DIR)/scan.log
	@mkdir -p $(REPORTS)
	python3 scripts/check_scan.py $(SCAN_NETLIST) --log $< | tee $(REPORTS)/own_scan.rpt

check-stage-balance:
	@mkdir -p $(REPORTS)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CLOCKS=$(CHECK_CLOCKS) $(CHECK_RUN) scripts/check_stage_balance.tcl \
	  2>&1 | $(CHECK_FILTER) | tee $(REPORTS)/own_stage_balance.rpt

check-clock-tree:
	@mkdir -p $(REPORTS)
	CHECK_LAYOUT=$(TREE_LAYOUT) $(CHECK_RUN) scripts/check_clock_tree.tcl \
	  2>&1 | $(CHECK_FILTER) | tee $(REPORTS)/own_clock_tree.rpt

# ------------------------------------------------------------------------------
# Each check on an input that it must reject
# ------------------------------------------------------------------------------

# Generated logs and netlists for the scripts, a scan log with one bit flipped
# in chain 0, the stitched netlist (whose scan inputs are not yet buffered)
# with chain 3 cut at its input, a 2 ns clock for the
# stage balance, and the placed layout without a clock tree.
BAD = $(CHECKS_DIR)/bad

# expect_failure(name, command, text that the failure prints)
define expect_failure
	@if $(2) > $(BAD)/$(1).txt 2>&1; then \
	  echo "$(1): passed on a bad input"; cat $(BAD)/$(1).txt; exit 1; \
	elif grep -q -- '$(3)' $(BAD)/$(1).txt; then \
	  echo "$(1): fails on its bad input"; \
	else \
	  echo "$(1): failed for another reason"; cat $(BAD)/$(1).txt; exit 1; \
	fi
endef

own-checks-bad: $(CHECKS_DIR)/scan.log
	@mkdir -p $(BAD)
	python3 tests/cases/make_bad_inputs.py $(BAD)
	$(call expect_failure,latency,python3 scripts/check_latency.py $(BAD)/bad_latency.log,latency differs)
	$(call expect_failure,reset_x,python3 scripts/check_reset_x.py $(BAD)/bad_reset_x.log,llr0_valid unknown)
	$(call expect_failure,fanout,python3 scripts/check_fanout.py $(BAD)/bad_fanout.v --lef $(CELL_LEFS),drive more than 16)
	$(call expect_failure,vt_mix,python3 flow/vt_mix.py $(BAD)/bad_vt_mix.v --max $(SLVT_SHARE_MAX),SLVT share)
	end=$$(awk '/^SHIFT END/ { print $$3 }' $<); \
	awk -v cycle=$$((end - 200)) '$$1 == "SHIFT" && $$2 == cycle { bit = substr($$4, 12, 1); $$4 = substr($$4, 1, 11) (1 - bit) } { print }' $< > $(BAD)/scan.log
	$(call expect_failure,scan_log,python3 scripts/check_scan.py $(SCAN_NETLIST) --log $(BAD)/scan.log,chain 0: 1 of)
	sed '0,/\.SI(scan_in\[3\])/s//.SI(1'"'"'b0)/' $(BUILD)/3_2_scan.v > $(BAD)/scan_cut.v
	$(call expect_failure,scan_netlist,python3 scripts/check_scan.py $(BAD)/scan_cut.v --cycles $(BAD)/scan.args,chain 3 has no next)
	sed 's/-period 889/-period 2000/' constraints/clocks_func.sdc > $(BAD)/clocks_func.sdc
	sed 's|constraints/clocks_func.sdc|$(BAD)/clocks_func.sdc|' constraints/func.sdc > $(BAD)/func.sdc
	$(call expect_failure,stage_balance,env CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SDC=$(BAD)/func.sdc $(CHECK_RUN) scripts/check_stage_balance.tcl,is outside)
	$(call expect_failure,clock_tree,env CHECK_LAYOUT=$(BUILD)/3_3_place.def $(CHECK_RUN) scripts/check_clock_tree.tcl,insertion delay)
