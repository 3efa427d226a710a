# Tool commands and the recipes that name them

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy
EQ := eqcheck

# Synthesize at the slow corner
# The run record makes any SDC command that fails end the run with a nonzero code,
# where it would otherwise be only a warning.
$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	$(if $(RTL_FILES),,$(error synth: no RTL files))
	@echo "synth: $(words $(RTL_FILES)) RTL files, LANES=$(or $(LANES),from the RTL), $(THREADS) threads"
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	env KIT_DIR=$(KIT_DIR) SRAM_MASTER=$(SRAM_MASTER) LANES=$(LANES) THREADS=$(THREADS) SDC=$(FUNC_SDC) RTL_INCLUDE="$(RTL_INCLUDE)" \
	    SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	    $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(Warning|Error|Note: \[FLOW-04)" $(SYNTH_DIR)/synth.log || true
	tclsh scripts/cells_by_unit.tcl $@ | tee $(SYNTH_DIR)/cells_by_unit.txt

# Prove the last netlist equal to the RTL
# The checker refuses paths through a link, so it runs in the real build folder.
EQ_DIR = $(realpath $(BUILD_DIR))/equiv
EQ_SCRIPTS := tools/eqcheck_job.tcl tools/tools.mk
EQ_REF_FLAGS = --top dpd_est $(if $(LANES),-G LANES=$(LANES)) $(addprefix -I ,$(RTL_INCLUDE)) \
    --lib $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(KIT_DIR)/$(SRAM_MASTER)_slow_1p08V_125C.lib \
    --remove-port scan_out

$(STAMPS)/equiv.pass: $(STAMPS)/equiv.stamp
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, LANES=$(or $(LANES),from the RTL)"
	$(if $(realpath $(BUILD_DIR)),,$(error eqcheck: no build folder $(BUILD_DIR)))
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref
	$(SYNTH) ref $(EQ_REF_FLAGS) --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(RTL_FILES)
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(realpath $(KIT_DIR)) $(THREADS) $(SRAM_MASTER)
	cd $(EQ_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; exit $$status
	touch $@

# Print the tool versions
.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version | head -1
	@laypnr --version | head -1
	@$(SIM) --version | head -1
	@$(EQ) --version | head -1
