# Four-state check after reset

SIM ?= poppy
THREADS ?= 4
XCHECK_DIR := build/xcheck
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_BENCH := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv tb/xcheck_tb.sv
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_FLAGS := sim --top xcheck_tb --threads $(THREADS) --seed 1 -nospecify

.PHONY: xcheck xcheck-selftest

# Check a stand-in whose read bus stays unknown, which must fail
xcheck-selftest:
	@echo "xcheck: stand-in with an unknown read bus, expected to fail"
	@mkdir -p $(XCHECK_DIR)
	$(SIM) $(XCHECK_FLAGS) $(XCHECK_BENCH) tests/cases/xcheck_undriven.sv \
	    > $(XCHECK_DIR)/selftest.log 2>&1; status=$$?; \
	    grep -E "unknown|XCHECK" $(XCHECK_DIR)/selftest.log | head -5; \
	    if [ $$status -ne 0 ] && grep -qx "XCHECK FAIL" $(XCHECK_DIR)/selftest.log; then \
	        echo "xcheck: the stand-in failed as it must"; \
	    else \
	        echo "xcheck: the check passed an unknown read bus"; exit 1; \
	    fi

# Check the RTL from unknown registers through both resets, a window and each reset alone
xcheck: xcheck-selftest
	$(if $(RTL_FILES),,$(error xcheck: no RTL files))
	@echo "xcheck: four-state run of the RTL"
	$(SIM) $(XCHECK_FLAGS) $(XCHECK_BENCH) $(RTL_FILES) $(XCHECK_MODELS) \
	    > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	    grep -E "unknown|XCHECK|xcheck:|FAIL" $(XCHECK_DIR)/rtl.log | head -20; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_DIR)/rtl.log)" = "XCHECK PASS" ]

# Run the twelve bench runs in four states, one after another
BENCH_RUNS := workload registers core_reset fabric_reset both_resets handshake backpressure skew \
    unrelated fullscale halving commands
BENCH_FILES := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv tb/dpd_est_tb.sv

.PHONY: bench-four-state
bench-four-state:
	$(if $(RTL_FILES),,$(error bench-four-state: no RTL files))
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed 1 -nospecify $(BENCH_FILES) \
	        $(RTL_FILES) $(XCHECK_MODELS) +test=$$run +period_ns=8.474 > $(XCHECK_DIR)/bench_$$run.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(XCHECK_DIR)/bench_$$run.log); \
	    echo "bench-four-state: $$run: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        grep -E "^FAIL" $(XCHECK_DIR)/bench_$$run.log | head -5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the reset and handshake runs with synchronizers that resolve late at random
LATE_RUNS := handshake core_reset fabric_reset both_resets commands
LATE_SEEDS := 1 2 3
LATE_RTL = $(filter-out rtl/dpd_sync.sv,$(RTL_FILES)) tb/dpd_sync_late.sv

.PHONY: cdc-late cdc-late-selftest
cdc-late: cdc-late-selftest
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(LATE_RUNS); do for seed in $(LATE_SEEDS); do \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	        $(LATE_RTL) $(XCHECK_MODELS) +test=$$run +seed=$$seed +period_ns=8.474 \
	        > $(XCHECK_DIR)/late_$${run}_$$seed.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(XCHECK_DIR)/late_$${run}_$$seed.log); \
	    echo "cdc-late: $$run seed $$seed: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; done; \
	exit $$failed

# Check that a core that arms without seeing the fabric active fails with late resolution
cdc-late-selftest:
	@mkdir -p $(XCHECK_DIR)/late_bad
	sed 's/assign armed = remote_armed_q & remote_active_sync & /assign armed = /' \
	    rtl/dpd_cdc_start.sv > $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv
	! cmp -s rtl/dpd_cdc_start.sv $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv
	@failed=0; \
	for seed in $(LATE_SEEDS); do \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	        $(filter-out rtl/dpd_cdc_start.sv,$(LATE_RTL)) $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv $(XCHECK_MODELS) \
	        +test=commands +seed=$$seed +period_ns=8.474 > $(XCHECK_DIR)/late_bad_$$seed.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(XCHECK_DIR)/late_bad_$$seed.log); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq $(words $(LATE_SEEDS)) ]; then echo "cdc-late: a core armed without the fabric failed every seed, as it must"; \
	else echo "cdc-late: a core armed without the fabric passed $$(( $(words $(LATE_SEEDS)) - failed )) seeds"; exit 1; fi

# Scan shift of the routed netlist
# The rules take the finished layout as it stands and never rebuild it, since
# a rebuild takes minutes and other checks may be reading the same folder.
SCAN_LAYOUT := $(or $(LAYOUT_DIR),build/layout)
SCAN_DIR := build/scan_flush
SCAN_FLAGS := sim --top scan_flush_tb --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps \
    tb/scan_flush_tb.sv
SCAN_LENGTHS = $(shell sed -n 's/^stitch: chain \([0-9]*\) has \([0-9]*\) flops.*/+length_\1=\2/p' \
    $(SCAN_LAYOUT)/5_stitch.log)

.PHONY: scan-flush scan-flush-selftest

# Check a netlist with one scan input tied low, which must fail
scan-flush-selftest: $(SCAN_LAYOUT)/final.v $(SCAN_LAYOUT)/5_stitch.log
	@mkdir -p $(SCAN_DIR)
	sed -f tests/cases/scan_flush_cut.sed $(SCAN_LAYOUT)/final.v > $(SCAN_DIR)/final_cut.v
	[ "$$(diff $(SCAN_LAYOUT)/final.v $(SCAN_DIR)/final_cut.v | grep -c '^>')" -eq 1 ]
	@echo "scan-flush: netlist with one scan input tied low, expected to fail"
	@start=$$(date +%s); \
	$(SIM) $(SCAN_FLAGS) $(SCAN_DIR)/final_cut.v $(XCHECK_MODELS) $(SCAN_LENGTHS) \
	    > $(SCAN_DIR)/selftest.log 2>&1; status=$$?; \
	grep -E "^(scan:|FAIL|SCAN)" $(SCAN_DIR)/selftest.log; \
	echo "scan-flush: self-test took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] && grep -qx "SCAN FAIL" $(SCAN_DIR)/selftest.log; then \
	    echo "scan-flush: the cut chain failed as it must"; \
	else \
	    echo "scan-flush: the check passed a cut chain"; exit 1; \
	fi

# Flush, measure and compare all six chains
scan-flush: scan-flush-selftest
	@echo "scan-flush: $(SCAN_LAYOUT)/final.v, lengths $(SCAN_LENGTHS)"
	@start=$$(date +%s); \
	$(SIM) $(SCAN_FLAGS) $(SCAN_LAYOUT)/final.v $(XCHECK_MODELS) $(SCAN_LENGTHS) \
	    > $(SCAN_DIR)/flush.log 2>&1; status=$$?; \
	grep -E "^(scan:|FAIL|SCAN)" $(SCAN_DIR)/flush.log; \
	echo "scan-flush: took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx "SCAN PASS" $(SCAN_DIR)/flush.log
