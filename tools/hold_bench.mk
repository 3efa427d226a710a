# Hold bench self-test

# Each entry is a sed script, the file of the patched RTL that it changes and a run of
# the hold bench that must fail on the stand-in.
HOLD_BENCH_FILES := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv tb/dpd_est_hold_tb.sv
HOLD_BENCH_BAD_DIR := build/hold_bench_bad
HOLD_BENCH_BAD := hold_gate_dropped:dpd_taps:start hold_load_on_send:dpd_ahb:core_reset \
    hold_status_registered:dpd_ahb:status hold_taken_at_once:dpd_seq:start \
    hold_release_loses:dpd_ahb:flag hold_kept_by_hresetn:dpd_ahb:flag
hold_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HOLD_DESIGN))

.PHONY: hold-bench-selftest
hold-bench-selftest: $(HOLD_DESIGN) $(HOLD_BENCH_FILES)
	@failed=0; \
	for entry in $(HOLD_BENCH_BAD); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; run=$${rest#*:}; \
	    dir=$(HOLD_BENCH_BAD_DIR)/$$script; mkdir -p $$dir; \
	    sed -f tests/cases/$$script.sed $(HOLD_DIR)/rtl/$$file.sv > $$dir/$$file.sv; \
	    if cmp -s $(HOLD_DIR)/rtl/$$file.sv $$dir/$$file.sv; then \
	        echo "hold-bench-selftest: $$script changes nothing in $$file.sv"; failed=1; continue; \
	    fi; \
	    rtl=$$(echo " $(hold_rtl_files) " | sed "s| $(HOLD_DIR)/rtl/$$file.sv | $$dir/$$file.sv |"); \
	    start=$$(date +%s); \
	    $(SIM) sim --top dpd_est_hold_tb --threads $(THREADS) --seed 1 -nospecify $(HOLD_BENCH_FILES) $$rtl \
	        $(XCHECK_MODELS) +test=$$run +seed=1 +period_ns=8.474 > $$dir/run.log 2>&1; \
	    if grep -qx "BENCH FAIL" $$dir/run.log; then \
	        echo "hold-bench-selftest: $$script failed $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	        grep -m 1 "^FAIL" $$dir/run.log; \
	    else \
	        echo "hold-bench-selftest: $$script passed $$run"; tail -3 $$dir/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
