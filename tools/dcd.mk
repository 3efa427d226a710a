# Solver checks against the released solver

DCD_EQ_DIR = $(realpath build)/dcd_equiv
DCD_EQ_BAD_DIR = $(realpath build)/dcd_equiv_bad
DCD_EQ_BAD := tests/cases/dcd_operand_gate_late.sed
DCD_EQ_LIB = $(realpath $(KIT_DIR))/sg13g2_stdcell_slow_1p08V_125C.lib
DCD_UNIT_DIR := build/dcd_unit
DCD_UNIT_BAD := tests/cases/dcd_round_bit_high.sed
DCD_UNIT_SEEDS := 1 2 3
DCD_UNIT_MODELS := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Write the released solver into $(1), with the resets of the current one if $(2) is resets
define dcd_released
	mkdir -p $(dir $(1))
	sed 's/^module dpd_dcd_released\b/module dpd_dcd/' tests/cases/released/dpd_dcd.sv > $(1).orig
	tclsh tools/dcd_released.tcl $(1).orig $(1) $(2)
endef

# Prepare a proof of the solver source $(2) in the folder $(1)
define dcd_equiv_prepare
	$(if $(realpath build),,$(error dcd-equiv: no build folder))
	@echo "dcd-equiv: $(2) against the released solver with the same resets"
	$(call dcd_released,$(1)/golden/dpd_dcd_released.sv,resets)
	$(SYNTH) ref --top dpd_dcd_released --lib $(DCD_EQ_LIB) --findings $(1)/golden/findings.txt \
	    -o $(1)/golden/ref.v $(1)/golden/dpd_dcd_released.sv > $(1)/golden/ref.log 2>&1 \
	    || { tail -20 $(1)/golden/ref.log; exit 1; }
	env KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
	    $(SYNTH) tools/dcd_synth.tcl $(1)/net/dpd_dcd.v $(1)/stages $(2) rtl/dpd_clkgate.sv \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "^(cells|registers) |clock gates kept" $(1)/synth.log
	tclsh tools/dcd_equiv_job.tcl $(1) $(realpath $(KIT_DIR)) $(THREADS)
endef

.PHONY: dcd-equiv dcd-equiv-selftest dcd-unit dcd-unit-selftest

# Check that a solver whose operands miss the init cycle fails the proof
dcd-equiv-selftest: $(STAMPS)/kit.done
	rm -rf $(DCD_EQ_BAD_DIR)
	mkdir -p $(DCD_EQ_BAD_DIR)/rtl
	sed -f $(DCD_EQ_BAD) rtl/dpd_dcd.sv > $(DCD_EQ_BAD_DIR)/rtl/dpd_dcd.sv
	[ "$$(diff rtl/dpd_dcd.sv $(DCD_EQ_BAD_DIR)/rtl/dpd_dcd.sv | grep -c '^>')" -eq 1 ]
	$(call dcd_equiv_prepare,$(DCD_EQ_BAD_DIR),$(DCD_EQ_BAD_DIR)/rtl/dpd_dcd.sv)
	@echo "dcd-equiv: operand gate without the init cycle, expected to differ"
	@cd $(DCD_EQ_BAD_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|Found difference" run.log || tail -20 run.log; \
	    if [ $$status -eq 1 ]; then \
	        echo "dcd-equiv: the broken solver differs, as it must"; \
	    else \
	        echo "dcd-equiv: the broken solver ended with exit $$status, not a difference"; exit 1; \
	    fi

# Prove the solver equal at its ports to the released one with the same resets, scan_en at 0
dcd-equiv: dcd-equiv-selftest
	rm -rf $(DCD_EQ_DIR)
	$(call dcd_equiv_prepare,$(DCD_EQ_DIR),rtl/dpd_dcd.sv)
	cd $(DCD_EQ_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; exit $$status

# Run the unit test on the solver source $(1) with the seed $(2) into the log $(3)
define dcd_unit_run
	$(SIM) sim --top dpd_dcd_unit_tb --threads $(THREADS) --seed $(2) tb/dpd_dcd_unit_tb.sv $(1) \
	    rtl/dpd_clkgate.sv $(DCD_UNIT_DIR)/released/dpd_dcd_released.sv $(DCD_UNIT_MODELS) \
	    +seed=$(2) > $(3) 2>&1
endef

# Check that a solver which rounds at the wrong bit fails the unit test
dcd-unit-selftest:
	rm -rf $(DCD_UNIT_DIR)
	$(call dcd_released,$(DCD_UNIT_DIR)/released/dpd_dcd_released.sv,ports)
	mkdir -p $(DCD_UNIT_DIR)/bad
	sed -f $(DCD_UNIT_BAD) rtl/dpd_dcd.sv > $(DCD_UNIT_DIR)/bad/dpd_dcd.sv
	[ "$$(diff rtl/dpd_dcd.sv $(DCD_UNIT_DIR)/bad/dpd_dcd.sv | grep -c '^>')" -eq 1 ]
	@echo "dcd-unit: solver rounding at the wrong bit, expected to fail"
	@$(call dcd_unit_run,$(DCD_UNIT_DIR)/bad/dpd_dcd.sv,1,$(DCD_UNIT_DIR)/bad/run.log); status=$$?; \
	    grep -m 3 "^FAIL" $(DCD_UNIT_DIR)/bad/run.log; \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(DCD_UNIT_DIR)/bad/run.log)" = "DCD UNIT FAIL" ]; then \
	        echo "dcd-unit: the broken solver failed, as it must"; \
	    else \
	        echo "dcd-unit: the broken solver passed"; exit 1; \
	    fi

# Run the solver beside the released one on random slots, then check its reset
dcd-unit: dcd-unit-selftest
	@failed=0; \
	for seed in $(DCD_UNIT_SEEDS); do \
	    log=$(DCD_UNIT_DIR)/run_$$seed.log; \
	    $(call dcd_unit_run,rtl/dpd_dcd.sv,$$seed,$$log); status=$$?; \
	    grep -E "cycles compared|^FAIL" $$log | head -6; \
	    last=$$(tail -n 1 $$log); echo "dcd-unit: seed $$seed: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "DCD UNIT PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
