# Test mode bench in the simulator

TEST_MODE_DIR := $(BUILD_DIR)/test_mode
TEST_MODE_RUNS := test_mode scan_enable
TEST_MODE_BENCH := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv \
    tb/dpd_est_test_mode_tb.sv
TEST_MODE_FLAGS := sim --top dpd_est_test_mode_tb --threads $(THREADS) --seed 1 -nospecify

.PHONY: test-mode test-mode-selftest

# Check that a window counter gate which scan_en cannot open fails the scan_enable run
test-mode-selftest:
	$(if $(RTL_FILES),,$(error test-mode: no RTL files))
	@mkdir -p $(TEST_MODE_DIR)/bad
	sed -f tests/cases/count_gate_untested.sed rtl/dpd_seq.sv > $(TEST_MODE_DIR)/bad/dpd_seq.sv
	[ "$$(diff rtl/dpd_seq.sv $(TEST_MODE_DIR)/bad/dpd_seq.sv | grep -c '^>')" -eq 1 ]
	@echo "test-mode: window counter gate without test enable, expected to fail"
	@$(SIM) $(TEST_MODE_FLAGS) $(TEST_MODE_BENCH) \
	    $(patsubst rtl/dpd_seq.sv,$(TEST_MODE_DIR)/bad/dpd_seq.sv,$(RTL_FILES)) $(XCHECK_MODELS) \
	    +test=scan_enable +period_ns=$(BENCH_PERIOD) > $(TEST_MODE_DIR)/selftest.log 2>&1; \
	    grep -m 2 -E "^FAIL|^BENCH" $(TEST_MODE_DIR)/selftest.log; \
	    if [ "$$(tail -n 1 $(TEST_MODE_DIR)/selftest.log)" = "BENCH FAIL" ]; then \
	        echo "test-mode: the untested gate failed as it must"; \
	    else \
	        echo "test-mode: the bench passed a gate that scan_en cannot open"; exit 1; \
	    fi

# Run both test mode runs on the RTL
test-mode: test-mode-selftest
	@failed=0; \
	for run in $(TEST_MODE_RUNS); do \
	    $(SIM) $(TEST_MODE_FLAGS) $(TEST_MODE_BENCH) $(RTL_FILES) $(XCHECK_MODELS) \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(TEST_MODE_DIR)/$$run.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(TEST_MODE_DIR)/$$run.log); \
	    echo "test-mode: $$run: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        grep -m 3 -E "^FAIL|ERROR" $(TEST_MODE_DIR)/$$run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
