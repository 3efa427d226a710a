# Bank rule proof of the derivative's sample stores

SBY ?= sby

STORE_M4_PROOF_DIR := build/m4/store_proof
STORE_M4_PROOF_JOB := tools/store_m4_proof.sby
STORE_M4_STORE := rtl/m4/dpd_sample_store.sv
STORE_M4_BAD := store_repeat_read

.PHONY: store-m4-proof store-m4-proof-selftest

# Run one task of the job on one store source
# $(1) is the task, $(2) the run folder and $(3) the store source. The status of the
# run is left in $(2).status for the recipe to judge.
define store_m4_proof_task
	@rm -rf $(2) $(2).log $(2).status
	@mkdir -p $(dir $(2))
	STORE_M4_SOURCE=$(3) $(SBY) -f $(STORE_M4_PROOF_JOB) -d $(2) $(1) > $(2).log 2>&1; echo $$? > $(2).status
	@grep -E "summary: (Elapsed clock|engine_|successful|  failed|counterexample)|DONE" $(2).log || tail -5 $(2).log
endef

# Prove the rule on both stores, and follow the first window of a run
store-m4-proof: store-m4-proof-selftest
	@echo "store-m4-proof: bank rule of both stores, k-induction"
	$(call store_m4_proof_task,prove,$(STORE_M4_PROOF_DIR)/store/prove,$(STORE_M4_STORE))
	@if [ "$$(cat $(STORE_M4_PROOF_DIR)/store/prove.status)" -eq 0 ] \
	    && grep -q "DONE (PASS, rc=0)" $(STORE_M4_PROOF_DIR)/store/prove.log; then \
	    echo "store-m4-proof: proved"; \
	else echo "store-m4-proof: not proved"; exit 1; fi
	@echo "store-m4-proof: bank rule along the first window of a run"
	$(call store_m4_proof_task,trace,$(STORE_M4_PROOF_DIR)/store/trace,$(STORE_M4_STORE))
	@if [ "$$(cat $(STORE_M4_PROOF_DIR)/store/trace.status)" -eq 0 ] \
	    && grep -q "DONE (PASS, rc=0)" $(STORE_M4_PROOF_DIR)/store/trace.log; then \
	    echo "store-m4-proof: no miss along the first window"; \
	else echo "store-m4-proof: the first window failed"; exit 1; fi

# Check that the job fails on a store that repeats each read one cycle later
# The proof must not pass, and the run from reset must end with a trace in which a
# store's bank rule fails.
store-m4-proof-selftest:
	@mkdir -p $(STORE_M4_PROOF_DIR)/selftest
	sed -f tests/cases/$(STORE_M4_BAD).sed $(STORE_M4_STORE) > $(STORE_M4_PROOF_DIR)/selftest/dpd_sample_store.sv
	[ "$$(diff $(STORE_M4_STORE) $(STORE_M4_PROOF_DIR)/selftest/dpd_sample_store.sv | grep -c '^>')" -eq 1 ]
	@echo "store-m4-proof: store that repeats each read, expected to fail"
	$(call store_m4_proof_task,prove,$(STORE_M4_PROOF_DIR)/selftest/prove,$(STORE_M4_PROOF_DIR)/selftest/dpd_sample_store.sv)
	@if [ "$$(cat $(STORE_M4_PROOF_DIR)/selftest/prove.status)" -ne 0 ] \
	    && grep -qE "DONE \((UNKNOWN|FAIL), rc=[24]\)" $(STORE_M4_PROOF_DIR)/selftest/prove.log \
	    && grep -qE "summary:   failed assertion .*(fwd|fb)_bank_rule" $(STORE_M4_PROOF_DIR)/selftest/prove.log; then \
	    echo "store-m4-proof: the proof did not pass on the repeating store, as it must"; \
	else echo "store-m4-proof: the proof ended otherwise on the repeating store"; exit 1; fi
	$(call store_m4_proof_task,trace,$(STORE_M4_PROOF_DIR)/selftest/trace,$(STORE_M4_PROOF_DIR)/selftest/dpd_sample_store.sv)
	@if [ "$$(cat $(STORE_M4_PROOF_DIR)/selftest/trace.status)" -eq 2 ] \
	    && grep -q "DONE (FAIL, rc=2)" $(STORE_M4_PROOF_DIR)/selftest/trace.log \
	    && grep -qE "summary:   failed assertion .*(fwd|fb)_bank_rule" $(STORE_M4_PROOF_DIR)/selftest/trace.log \
	    && grep -q "summary: counterexample trace" $(STORE_M4_PROOF_DIR)/selftest/trace.log; then \
	    echo "store-m4-proof: the repeating store broke the bank rule with a trace from reset, as it must"; \
	else echo "store-m4-proof: the repeating store ended without a trace of the bank rule"; exit 1; fi
