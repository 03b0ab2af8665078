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

# ------------------------------------------------------------------------------
# Register port across resets
# ------------------------------------------------------------------------------

# One run per clk period in ps. A miss makes the simulator exit nonzero, so the
# log is kept whatever the status, and its last line gives the status for the
# check.
CFG_PORT_THREADS = 4

# sim_cfg_port(file list, period in ps, log)
sim_cfg_port = status=0; \
               $(SIM) sim --build-threads $(FLOW_THREADS) --threads $(CFG_PORT_THREADS) --seed 1 -f $(1) \
                 --top cfg_port_tb +clk_ps=$(2) > $(3).part 2>&1 || status=$$?; \
               echo "simulator exit status $$status" >> $(3).part; \
               mv $(3).part $(3)

$(CHECKS_DIR)/cfg_port.f: $(RTL_SOURCES) $(SIM_MODELS) tests/cfg_port_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) tests/cfg_port_tb.sv > $@

$(CHECKS_DIR)/cfg_port_%.log: $(CHECKS_DIR)/cfg_port.f
	$(call sim_cfg_port,$<,$*,$@)

# ------------------------------------------------------------------------------
# Lockstep against release 2.0
# ------------------------------------------------------------------------------

# Release 2.0's RTL is commit 2f3dae9's rtl/ as it stands, read from version
# control with its modules renamed to NAME_r20. The current RTL (two seeds)
# or a netlist (one seed) runs beside it on the directed vectors and then on
# random traffic; tests/lockstep_shared.svh has the stimulus and the
# comparison.
RELEASE20_COMMIT  = 2f3dae9
LOCKSTEP_SEEDS    = 1 2
LOCKSTEP_CYCLES   = 40000
LOCKSTEP_THREADS  = 4
LOCKSTEP_BENCH    = tests/lockstep_tb.sv tests/lockstep_shared.svh
LOCKSTEP_VECTORS  = $(CHECKS_DIR)/lockstep_vectors.stim
# The final routed netlist; a missing one fails the netlist run.
LOCKSTEP_NETLIST ?= $(BUILD)/6_final.v
LOCKSTEP_NETLIST_CYCLES  = 40000
LOCKSTEP_NETLIST_SAMPLES = 10000

# sim_lockstep(file list, seed, more arguments)
sim_lockstep = $(SIM) sim --build-threads $(FLOW_THREADS) --threads $(LOCKSTEP_THREADS) --seed $(2) -f $(1) \
               --top lockstep_tb --no-assert $(3)

$(CHECKS_DIR)/release20.list: scripts/lockstep_rtl.py
	@mkdir -p $(@D)
	python3 scripts/lockstep_rtl.py --commit $(RELEASE20_COMMIT) --out $(CHECKS_DIR)/release20 > $@.part
	mv $@.part $@

$(LOCKSTEP_VECTORS): tests/cases/lockstep_vectors.py model/sdm_model.py
	@mkdir -p $(@D)
	python3 tests/cases/lockstep_vectors.py --out $@.part
	mv $@.part $@

$(CHECKS_DIR)/lockstep.f: $(CHECKS_DIR)/release20.list $(RTL_SOURCES) $(SIM_MODELS)
	printf '%s\n' $(RTL_SOURCES) $(SIM_MODELS) > $@
	cat $(CHECKS_DIR)/release20.list >> $@
	echo tests/lockstep_tb.sv >> $@

$(CHECKS_DIR)/lockstep_seed%.log: $(CHECKS_DIR)/lockstep.f $(LOCKSTEP_VECTORS) $(LOCKSTEP_BENCH)
	$(call sim_lockstep,$<,$*,+vectors=$(LOCKSTEP_VECTORS) +cycles=$(LOCKSTEP_CYCLES)) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# The netlist is copied with the RVT cell names, as for the scan run, and
# simulated with the kit's models and the bench's flop and clock gate models,
# without timing, at scan_en 0 and scan_in 0. Its content stamp redoes the
# run when the netlist or its path changes.
$(CHECKS_DIR)/lockstep_netlist.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(LOCKSTEP_NETLIST) || { echo "no netlist $(LOCKSTEP_NETLIST) for the netlist lockstep"; exit 1; }
	@sha256sum $(LOCKSTEP_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_DIR)/lockstep_netlist.v: $(CHECKS_DIR)/lockstep_netlist.sha256
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(LOCKSTEP_NETLIST) > $@

# lockstep_netlist_files(netlist copy): the file list of a netlist run
lockstep_netlist_files = { printf '%s\n' $(KIT_MODELS) tests/scan_cells.sv $(SIM_MODELS) $(1); \
                           cat $(CHECKS_DIR)/release20.list; echo tests/lockstep_tb.sv; }

$(CHECKS_DIR)/lockstep_netlist.f: $(CHECKS_DIR)/release20.list $(CHECKS_DIR)/lockstep_netlist.v
	$(call lockstep_netlist_files,$(CHECKS_DIR)/lockstep_netlist.v) > $@

$(CHECKS_DIR)/lockstep_netlist.log: $(CHECKS_DIR)/lockstep_netlist.f $(LOCKSTEP_VECTORS) $(LOCKSTEP_BENCH) tests/scan_cells.sv
	$(call sim_lockstep,$<,1,-nospecify +gates +vectors=$(LOCKSTEP_VECTORS) +cycles=$(LOCKSTEP_NETLIST_CYCLES)) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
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
