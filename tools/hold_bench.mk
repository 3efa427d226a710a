# Hold bench self-test

HOLD_BENCH_FILES := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv tb/dpd_est_hold_tb.sv
HOLD_BENCH_DIR := $(BUILD_DIR)/hold_bench
HOLD_BENCH_RUNS := windows fabric_reset start core_reset status flag
HOLD_BENCH_SIM = $(SIM) sim --top dpd_est_hold_tb --threads $(THREADS) --seed 1 -nospecify $(HOLD_BENCH_FILES)
# Each stand-in is SCRIPT:FILE:RUN, with the script in tests/cases, the file in the RTL
# folder and a run of the hold bench that must fail on the copy.
HOLD_BENCH_BAD := hold_gate_dropped:dpd_taps:start hold_load_on_send:dpd_ahb:core_reset \
    hold_status_registered:dpd_ahb:status hold_taken_at_once:dpd_seq:start \
    hold_release_loses:dpd_ahb:flag hold_kept_by_hresetn:dpd_ahb:flag

.PHONY: hold-bench-sim hold-bench-selftest

# Run the hold bench in four states on the RTL
# The self-test needs every run to pass here, so that a failure on a copy comes from
# its fault.
hold-bench-sim: $(HOLD_BENCH_FILES)
	$(if $(RTL_FILES),,$(error hold-bench-sim: no RTL files))
	@mkdir -p $(HOLD_BENCH_DIR)
	@failed=0; \
	for run in $(HOLD_BENCH_RUNS); do \
	    log=$(HOLD_BENCH_DIR)/$$run.log; start=$$(date +%s); \
	    $(HOLD_BENCH_SIM) $(RTL_FILES) $(XCHECK_MODELS) +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "hold-bench-sim: $$run: $$last ($$(( $$(date +%s) - start )) s)"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -m 3 "^FAIL" $$log; failed=1; fi; \
	done; \
	exit $$failed

# Check that each faulty copy of one RTL file fails its run
hold-bench-selftest: hold-bench-sim
	@failed=0; \
	for entry in $(HOLD_BENCH_BAD); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; run=$${rest#*:}; \
	    dir=$(HOLD_BENCH_DIR)/bad/$$script; mkdir -p $$dir; \
	    sed -f tests/cases/$$script.sed $(RTL_DIR)/$$file.sv > $$dir/$$file.sv; \
	    if cmp -s $(RTL_DIR)/$$file.sv $$dir/$$file.sv; then \
	        echo "hold-bench-selftest: $$script changes nothing in $(RTL_DIR)/$$file.sv"; failed=1; continue; \
	    fi; \
	    rtl=$$(echo " $(RTL_FILES) " | sed "s| $(RTL_DIR)/$$file.sv | $$dir/$$file.sv |"); \
	    if ! echo "$$rtl" | grep -q " $$dir/$$file.sv "; then \
	        echo "hold-bench-selftest: $(RTL_DIR)/$$file.sv is not among the RTL files"; failed=1; continue; \
	    fi; \
	    start=$$(date +%s); \
	    $(HOLD_BENCH_SIM) $$rtl $(XCHECK_MODELS) +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	    if grep -qx "BENCH FAIL" $$dir/run.log; then \
	        echo "hold-bench-selftest: $$script failed $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	        grep -m 1 "^FAIL" $$dir/run.log; \
	    else \
	        echo "hold-bench-selftest: $$script passed $$run"; tail -n 3 $$dir/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
