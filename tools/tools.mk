# ------------------------------------------------------------------------------
# tools.mk  Tools that run each step of the flow
# ------------------------------------------------------------------------------

# Synthesis
SYNTH         = gatesyn
SYNTH_RUN     = $(SYNTH) tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# Place and route
PNR           = laypnr
PNR_RUN       = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
PNR_HOOKS     = $(wildcard tools/hooks/*.tcl)

# Simulation and equivalence
SIM           = poppy
EQUIV         = eqcheck
EQUIV_JOB     = tools/equiv.yaml.in

# Step hooks, sourced by the stages where they exist
export HOOK_PLACE = tools/hooks/place.tcl
export HOOK_CTS   = tools/hooks/cts.tcl

# Sign-off helper folder that the SDC sources from, from the flow settings
export SIGNOFF_SDC_DIR = $(SIGNOFF_HOME)

# ------------------------------------------------------------------------------
# Equivalence of the stitched netlist against RTL
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/3_2_scan.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_SOURCES) > $(LOGS)/equiv_reference.log 2>&1
	python3 tools/equiv_netlist.py $(BUILD)/3_2_scan.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(foreach lib,$(LIBS_SS),'$(lib)',)|" -e 's|,\]|]|' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------

tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
