# ------------------------------------------------------------------------------
# sim.mk  Simulator runs of the own checks
# ------------------------------------------------------------------------------

CHECKS_DIR  ?= $(BUILD)/checks
SIM_RUN      = $(SIM) sim --build-threads $(FLOW_THREADS) --seed 1
MODEL_CASE_DIR = $(CHECKS_DIR)/cases
SIM_MODELS   = rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
KIT_MODELS   = $(foreach group,AO OA SIMPLE INVBUF,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v
# The final netlist once it exists, else the stitched one
SCAN_NETLIST ?= $(lastword $(wildcard $(BUILD)/3_2_scan.v $(BUILD)/6_final.v))

# ------------------------------------------------------------------------------
# RTL probes
# ------------------------------------------------------------------------------

# The RTL's own assertions are judged by the testbench, so the probes leave
# them out and report only what they measure.
$(CHECKS_DIR)/latency.log: tests/latency_probe.sv $(RTL_SOURCES) $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) tests/latency_probe.sv > $(CHECKS_DIR)/latency.f
	$(SIM_RUN) -f $(CHECKS_DIR)/latency.f --top latency_probe --no-assert > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(CHECKS_DIR)/reset.log: tests/reset_probe.sv $(RTL_SOURCES) $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) tests/reset_probe.sv > $(CHECKS_DIR)/reset.f
	$(SIM_RUN) -f $(CHECKS_DIR)/reset.f --top reset_probe --no-assert > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# Release 1.1 beside the RTL of release 1.0, which is read from version
# control with its modules renamed
$(CHECKS_DIR)/lockstep.log: tests/lockstep_tb.sv tests/lockstep_shared.svh scripts/lockstep_rtl.py $(RTL_SOURCES) $(SIM_MODELS)
	@mkdir -p $(@D)
	python3 scripts/lockstep_rtl.py --commit $(RELEASE10_COMMIT) --out $(CHECKS_DIR)/release10 > $(CHECKS_DIR)/release10.list
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) > $(CHECKS_DIR)/lockstep.f
	cat $(CHECKS_DIR)/release10.list >> $(CHECKS_DIR)/lockstep.f
	echo tests/lockstep_tb.sv >> $(CHECKS_DIR)/lockstep.f
	$(SIM_RUN) -f $(CHECKS_DIR)/lockstep.f --top lockstep_tb --no-assert > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------------------
# Model comparison of the directed cases
# ------------------------------------------------------------------------------

# The harness replays a case's stimulus at the ports. Its output keeps only
# the word dump, which needs the end line of a finished run.
$(CHECKS_DIR)/model_%.log: tests/model_harness.sv $(MODEL_CASE_DIR)/%.stim scripts/model_dump.py $(RTL_SOURCES) $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) tests/model_harness.sv > $(CHECKS_DIR)/model_$*.f
	$(SIM_RUN) -f $(CHECKS_DIR)/model_$*.f --top model_harness --no-assert +stim=$(MODEL_CASE_DIR)/$*.stim \
	  > $(CHECKS_DIR)/model_$*.sim 2>&1 || { tail -20 $(CHECKS_DIR)/model_$*.sim; exit 1; }
	python3 scripts/model_dump.py $(CHECKS_DIR)/model_$*.sim > $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Scan shift on the stitched netlist
# ------------------------------------------------------------------------------

# The kit's models are RVT only, so a copy of the netlist takes the RVT names.
# Its flops and latches get own models, which load at the nonblocking step.
$(CHECKS_DIR)/scan_netlist.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(CHECKS_DIR)/scan.log: tests/scan_shift_tb.sv tests/scan_cells.sv scripts/check_scan.py $(CHECKS_DIR)/scan_netlist.v
	python3 scripts/check_scan.py $(SCAN_NETLIST) --cycles $(CHECKS_DIR)/scan.args
	printf '%s\n' $(KIT_MODELS) tests/scan_cells.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv \
	  $(CHECKS_DIR)/scan_netlist.v tests/scan_shift_tb.sv > $(CHECKS_DIR)/scan.f
	$(SIM_RUN) -f $(CHECKS_DIR)/scan.f -nospecify --top scan_shift_tb $$(cat $(CHECKS_DIR)/scan.args) \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
