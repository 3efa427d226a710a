# Equivalence self-test on a netlist with one gate swapped

EQ_BAD_DIR = $(realpath $(BUILD_DIR))/equiv_bad
EQ_BAD_SED := tests/cases/equiv_read_nand_to_nor.sed

.PHONY: equiv-selftest

# Check that the last netlist with one NAND of the read data turned into a NOR differs
# The copy is proved by the job of make equiv. Only exit code 1 with the difference at
# hrdata[12] passes, and a pass or an undecided proof fails the self-test.
equiv-selftest: $(EQ_NETLIST) $(SYNTH_NETLIST) $(EQ_BAD_SED) $(EQ_SCRIPTS)
	$(if $(realpath $(BUILD_DIR)),,$(error equiv-selftest: no build folder $(BUILD_DIR)))
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)/ref $(EQ_BAD_DIR)/bad
	sed -f $(EQ_BAD_SED) $(EQ_NETLIST) > $(EQ_BAD_DIR)/bad/dpd_est.v
	[ "$$(diff $(EQ_NETLIST) $(EQ_BAD_DIR)/bad/dpd_est.v | grep -c '^>')" -eq 1 ]
	$(SYNTH) ref $(EQ_REF_FLAGS) --findings $(EQ_BAD_DIR)/ref/findings.txt -o $(EQ_BAD_DIR)/ref/ref.v $(RTL_FILES) \
	    > $(EQ_BAD_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQ_BAD_DIR)/ref/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $(EQ_BAD_DIR) $(EQ_BAD_DIR)/bad/dpd_est.v $(SYNTH_DIR)/stages $(realpath $(KIT_DIR)) \
	    $(THREADS) $(SRAM_MASTER)
	@echo "equiv-selftest: $(EQ_NETLIST) with one NAND of the read data turned into a NOR, expected to differ"
	@start=$$(date +%s); \
	cd $(EQ_BAD_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|Found difference" run.log || tail -20 run.log; \
	    echo "equiv-selftest: the proof took $$(( $$(date +%s) - start )) s and ended with exit $$status"; \
	    if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" run.log \
	        && grep -q "Found difference for PO: hrdata\[12\]" run.log; then \
	        echo "equiv-selftest: the swapped gate differs, as it must"; \
	    else \
	        echo "equiv-selftest: the swapped gate did not end in a difference"; exit 1; \
	    fi
