# Four-state check after reset

SIM ?= poppy
THREADS ?= 4
XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_BENCH := tb/dpd_est_tb_pkg.sv tb/ahb_master.sv tb/pair_source.sv tb/tap_sink.sv tb/xcheck_tb.sv
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_FLAGS := sim --top xcheck_tb --threads $(THREADS) --seed 1 -nospecify
# Take the file that a self-test breaks from the folder of the RTL files
RTL_DIR ?= $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))

# Run the benches at the core clock of the part's design description
BENCH_PERIOD := $(shell python3 -c 'import json; print("%.3f" % json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
ifeq ($(BENCH_PERIOD),)
$(error $(DESIGN_JSON) gives no core clock period for the benches)
endif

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
	        $(RTL_FILES) $(XCHECK_MODELS) +test=$$run +period_ns=$(BENCH_PERIOD) > $(XCHECK_DIR)/bench_$$run.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(XCHECK_DIR)/bench_$$run.log); \
	    echo "bench-four-state: $$run: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        grep -E "^FAIL" $(XCHECK_DIR)/bench_$$run.log | head -5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Check that the bench fails on stand-ins made by sed from one RTL file each
# Each entry is SCRIPT:FILE:RUN, with the script in tests/cases and the file in the RTL folder.
BENCH_BAD_DIR := $(XCHECK_DIR)/bench_bad
BENCH_BAD := tap_q_live:dpd_cdc_read:unrelated tap_split_capture:dpd_cdc_read:unrelated \
    drops_late:dpd_capture:commands stop_keeps_capture:dpd_seq:commands \
    restart_keeps_window:dpd_capture:commands take_while_stopping:dpd_seq:commands

.PHONY: bench-selftest
bench-selftest:
	$(if $(RTL_FILES),,$(error bench-selftest: no RTL files))
	@failed=0; \
	for entry in $(BENCH_BAD); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; run=$${rest#*:}; \
	    dir=$(BENCH_BAD_DIR)/$$script; mkdir -p $$dir; \
	    sed -f tests/cases/$$script.sed $(RTL_DIR)/$$file.sv > $$dir/$$file.sv; \
	    if cmp -s $(RTL_DIR)/$$file.sv $$dir/$$file.sv; then \
	        echo "bench-selftest: $$script changes nothing in $$file.sv"; failed=1; continue; \
	    fi; \
	    rtl=$$(echo " $(RTL_FILES) " | sed "s| $(RTL_DIR)/$$file.sv | $$dir/$$file.sv |"); \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed 1 -nospecify $(BENCH_FILES) $$rtl \
	        $(XCHECK_MODELS) +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	    if grep -qx "BENCH FAIL" $$dir/run.log; then \
	        echo "bench-selftest: $$script failed $$run as it must"; grep -m 1 "^FAIL" $$dir/run.log; \
	    else \
	        echo "bench-selftest: $$script passed $$run"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the reset and handshake runs with synchronizers that resolve late at random
LATE_RUNS := handshake core_reset fabric_reset both_resets commands both_handshake reset_race
LATE_SEEDS := 1 2 3
LATE_RTL = $(filter-out $(RTL_DIR)/dpd_sync.sv,$(RTL_FILES)) tb/dpd_sync_late.sv

.PHONY: cdc-late cdc-late-selftest
cdc-late: cdc-late-selftest
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(LATE_RUNS); do for seed in $(LATE_SEEDS); do \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	        $(LATE_RTL) $(XCHECK_MODELS) +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) \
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
	    $(RTL_DIR)/dpd_cdc_start.sv > $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv
	! cmp -s $(RTL_DIR)/dpd_cdc_start.sv $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv
	@failed=0; \
	for seed in $(LATE_SEEDS); do \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	        $(filter-out $(RTL_DIR)/dpd_cdc_start.sv,$(LATE_RTL)) $(XCHECK_DIR)/late_bad/dpd_cdc_start.sv $(XCHECK_MODELS) \
	        +test=commands +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(XCHECK_DIR)/late_bad_$$seed.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(XCHECK_DIR)/late_bad_$$seed.log); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq $(words $(LATE_SEEDS)) ]; then echo "cdc-late: a core armed without the fabric failed every seed, as it must"; \
	else echo "cdc-late: a core armed without the fabric passed $$(( $(words $(LATE_SEEDS)) - failed )) seeds"; exit 1; fi

# Aim reset edges at the toggles that they cause
# Every change at the two active flag synchronizers resolves a cycle late and every
# other change on time. That is the ordering in which a toggle synchronizer with too
# few stages lets a toggle through before the reset that caused it.
RACE_RUNS := reset_race handshake commands both_handshake
RACE_SEEDS := 1 2 3
RACE_STEER := +late_at=u_sync_remote_active
RACE_BAD := $(XCHECK_DIR)/race_bad
RACE_CUTS := dpd_cdc_msg:u_sync_msg_req dpd_cdc_read:u_sync_read_ack

.PHONY: cdc-race cdc-race-selftest
cdc-race: cdc-race-selftest
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(RACE_RUNS); do for seed in $(RACE_SEEDS); do \
	    log=$(XCHECK_DIR)/race_$${run}_$$seed.log; start=$$(date +%s); \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	        $(LATE_RTL) $(XCHECK_MODELS) +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) $(RACE_STEER) \
	        > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "cdc-race: $$run seed $$seed: $$last ($$(( $$(date +%s) - start )) s)"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -m 1 "^FAIL" $$log; failed=1; fi; \
	done; done; \
	exit $$failed

# Check that each toggle synchronizer cut to two stages fails the aimed run for every seed
cdc-race-selftest:
	$(if $(RTL_FILES),,$(error cdc-race: no RTL files))
	@mkdir -p $(RACE_BAD)
	@status=0; \
	for cut in $(RACE_CUTS); do \
	    module=$${cut%%:*}; instance=$${cut#*:}; \
	    sed "/\.STAGES(3)/{N;s/\.STAGES(3)\(\n    ) $$instance (\)/.STAGES(2)\1/}" $(RTL_DIR)/$$module.sv \
	        > $(RACE_BAD)/$$module.sv; \
	    if [ "$$(diff $(RTL_DIR)/$$module.sv $(RACE_BAD)/$$module.sv | grep -c '^>')" -ne 1 ]; then \
	        echo "cdc-race: the cut of $$instance does not change exactly one line"; exit 1; \
	    fi; \
	    rtl=$$(echo " $(LATE_RTL) " | sed "s# $(RTL_DIR)/$$module.sv # $(RACE_BAD)/$$module.sv #"); \
	    echo "cdc-race: $$instance cut to two stages, expected to fail"; \
	    failed=0; \
	    for seed in $(RACE_SEEDS); do \
	        log=$(RACE_BAD)/$${instance}_$$seed.log; \
	        $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify $(BENCH_FILES) \
	            $$rtl $(XCHECK_MODELS) +test=reset_race +seed=$$seed +period_ns=$(BENCH_PERIOD) $(RACE_STEER) \
	            > $$log 2>&1; \
	        last=$$(tail -n 1 $$log); \
	        echo "cdc-race: $$instance seed $$seed: $$last"; \
	        grep -m 1 "^FAIL" $$log; \
	        if [ "$$last" = "BENCH FAIL" ]; then failed=$$((failed + 1)); fi; \
	    done; \
	    if [ $$failed -eq $(words $(RACE_SEEDS)) ]; then \
	        echo "cdc-race: the cut of $$instance failed every seed, as it must"; \
	    else \
	        echo "cdc-race: the cut of $$instance did not fail $$(( $(words $(RACE_SEEDS)) - failed )) seeds"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Run the reset runs from random register and SRAM contents
RANDOM_RUNS := core_reset fabric_reset both_resets handshake both_handshake reset_race
RANDOM_SEEDS := 1 2 3 4
RANDOM_BAD := $(XCHECK_DIR)/random_bad

.PHONY: reset-random reset-random-selftest
reset-random: reset-random-selftest
	@mkdir -p $(XCHECK_DIR)
	@failed=0; total=$$(date +%s); \
	for run in $(RANDOM_RUNS); do for seed in $(RANDOM_SEEDS); do \
	    log=$(XCHECK_DIR)/random_$${run}_$$seed.log; start=$$(date +%s); \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify \
	        --two-state=random:$$seed --two-state-module dpd_est $(BENCH_FILES) $(RTL_FILES) \
	        $(XCHECK_MODELS) +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "reset-random: $$run seed $$seed: $$last ($$(( $$(date +%s) - start )) s)"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -m 1 "^FAIL" $$log; failed=1; fi; \
	done; done; \
	echo "reset-random: took $$(( $$(date +%s) - total )) s"; \
	exit $$failed

# Check that TAP_Q without its reset fails from a random start for every seed
# TAP_Q resets to 0 and loads only on a TAP_I read, so a start from zeros hides the
# lost reset. The fabric_reset run reads TAP_Q before any TAP_I read.
reset-random-selftest:
	$(if $(RTL_FILES),,$(error reset-random: no RTL files))
	@mkdir -p $(RANDOM_BAD)
	sed "/tap_q_q <= 24'd0;/d" $(RTL_DIR)/dpd_ahb.sv > $(RANDOM_BAD)/dpd_ahb.sv
	[ "$$(diff $(RTL_DIR)/dpd_ahb.sv $(RANDOM_BAD)/dpd_ahb.sv | grep -c '^<')" -eq 1 ]
	@echo "reset-random: TAP_Q without its reset, expected to fail"
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    log=$(RANDOM_BAD)/fabric_reset_$$seed.log; \
	    $(SIM) sim --top dpd_est_tb --threads $(THREADS) --seed $$seed -nospecify \
	        --two-state=random:$$seed --two-state-module dpd_est $(BENCH_FILES) \
	        $(filter-out $(RTL_DIR)/dpd_ahb.sv,$(RTL_FILES)) $(RANDOM_BAD)/dpd_ahb.sv $(XCHECK_MODELS) \
	        +test=fabric_reset +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    echo "reset-random: lost TAP_Q reset, seed $$seed: $$last"; \
	    grep -m 1 "^FAIL" $$log; \
	    if [ "$$last" = "BENCH FAIL" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq $(words $(RANDOM_SEEDS)) ]; then echo "reset-random: the lost reset failed every seed, as it must"; \
	else echo "reset-random: the lost reset did not fail $$(( $(words $(RANDOM_SEEDS)) - failed )) seeds"; exit 1; fi

# Scan shift of the routed netlist
# The rules take the finished layout as it stands and never rebuild it, since
# a rebuild takes minutes and other checks may be reading the same folder.
SCAN_LAYOUT := $(or $(LAYOUT_DIR),build/layout)
SCAN_DIR := $(BUILD_DIR)/scan_flush
SCAN_FLAGS := sim --top scan_flush_tb --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps \
    tb/scan_flush_tb.sv
SCAN_LIST = $(or $(VIEWS_DIR),build/views)/dpd_est_scan.txt
SCAN_STITCH_LOG ?= $(SCAN_LAYOUT)/5_stitch.log
SCAN_LENGTHS = awk '$$1 == "chain" && $$5 == "length" {print "+length_" $$2 "=" $$6}'
SCAN_CHECK = tclsh scripts/scan_chains.tcl check

.PHONY: scan-flush scan-flush-selftest

# Check a netlist with one scan input tied low and chain lists with a wrong length and a
# misplaced lockup latch, each of which must fail
scan-flush-selftest: $(SCAN_LAYOUT)/final.v $(SCAN_STITCH_LOG) $(SCAN_LIST)
	@mkdir -p $(SCAN_DIR)
	sed -f tests/cases/scan_flush_cut.sed $(SCAN_LAYOUT)/final.v > $(SCAN_DIR)/final_cut.v
	[ "$$(diff $(SCAN_LAYOUT)/final.v $(SCAN_DIR)/final_cut.v | grep -c '^>')" -eq 1 ]
	@echo "scan-flush: netlist with one scan input tied low, expected to fail"
	@start=$$(date +%s); \
	$(SIM) $(SCAN_FLAGS) $(SCAN_DIR)/final_cut.v $(XCHECK_MODELS) $$($(SCAN_LENGTHS) $(SCAN_LIST)) \
	    > $(SCAN_DIR)/selftest.log 2>&1; status=$$?; \
	grep -E "^(scan:|FAIL|SCAN)" $(SCAN_DIR)/selftest.log; \
	echo "scan-flush: self-test took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] && grep -qx "SCAN FAIL" $(SCAN_DIR)/selftest.log; then \
	    echo "scan-flush: the cut chain failed as it must"; \
	else \
	    echo "scan-flush: the check passed a cut chain"; exit 1; \
	fi
	@echo "scan-flush: tracing the chains of the cut netlist, expected to fail"
	@rm -f $(SCAN_DIR)/cut_chains.txt
	@! env LAYOUT_DIR=$(SCAN_LAYOUT) LAYOUT_CONFIG=$(LAYOUT_CONFIG) KIT_DIR=$(KIT_DIR) SCAN_NETLIST=$(SCAN_DIR)/final_cut.v \
	    SCAN_LIST=$(SCAN_DIR)/cut_chains.txt $(PNR) scripts/scan_chains.tcl > $(SCAN_DIR)/cut_chains.log 2>&1
	@grep "FAIL" $(SCAN_DIR)/cut_chains.log | cut -c 1-160
	@grep -q "^scan_chains: FAIL chain [0-5]: .* reaches no scan data pin" $(SCAN_DIR)/cut_chains.log
	@grep -q "^scan_chains: FAIL [0-9]* scan flops on no chain" $(SCAN_DIR)/cut_chains.log
	@[ ! -e $(SCAN_DIR)/cut_chains.txt ]
	@echo "scan-flush: the trace of the cut netlist failed as it must"
	sed -f tests/cases/scan_chains_bad_length.sed $(SCAN_LIST) > $(SCAN_DIR)/bad_length.txt
	[ "$$(diff $(SCAN_LIST) $(SCAN_DIR)/bad_length.txt | grep -c '^>')" -eq 1 ]
	@echo "scan-flush: chain list with the length of chain 2 changed, expected to fail the check and the flush"
	@! $(SCAN_CHECK) $(SCAN_DIR)/bad_length.txt $(SCAN_STITCH_LOG) > $(SCAN_DIR)/bad_length_check.log 2>&1
	@grep "FAIL" $(SCAN_DIR)/bad_length_check.log
	@grep -q "^scan_chains: FAIL chain 2: length [0-9]*, the stitch log gives" $(SCAN_DIR)/bad_length_check.log
	@start=$$(date +%s); \
	$(SIM) $(SCAN_FLAGS) $(SCAN_LAYOUT)/final.v $(XCHECK_MODELS) $$($(SCAN_LENGTHS) $(SCAN_DIR)/bad_length.txt) \
	    > $(SCAN_DIR)/bad_length.log 2>&1; status=$$?; \
	grep -E "^(scan: chain [0-9] length|FAIL|SCAN)" $(SCAN_DIR)/bad_length.log; \
	echo "scan-flush: flush with the wrong length took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] && grep -qx "SCAN FAIL" $(SCAN_DIR)/bad_length.log \
	    && grep -q "^FAIL chain 2: length [0-9]*, the chain list gives" $(SCAN_DIR)/bad_length.log; then \
	    echo "scan-flush: the wrong length failed the check and the flush as it must"; \
	else \
	    echo "scan-flush: the flush passed a wrong length"; exit 1; \
	fi
	sed -f tests/cases/scan_chains_moved_lockup.sed $(SCAN_LIST) > $(SCAN_DIR)/moved_lockup.txt
	[ "$$(diff $(SCAN_LIST) $(SCAN_DIR)/moved_lockup.txt | grep -c '^>')" -eq 1 ]
	@echo "scan-flush: chain list with the lockup latch of chain 3 one flop late, expected to fail the check"
	@! $(SCAN_CHECK) $(SCAN_DIR)/moved_lockup.txt $(SCAN_STITCH_LOG) > $(SCAN_DIR)/moved_lockup.log 2>&1
	@grep "FAIL" $(SCAN_DIR)/moved_lockup.log
	@grep -q "^scan_chains: FAIL chain 3: changes from hclk to clk after flop [0-9]* without a lockup" \
	    $(SCAN_DIR)/moved_lockup.log
	@echo "scan-flush: the misplaced lockup failed the check as it must"
	sed -f tests/cases/scan_chains_shared_chain.sed $(SCAN_STITCH_LOG) > $(SCAN_DIR)/shared_chain.log
	[ "$$(diff $(SCAN_STITCH_LOG) $(SCAN_DIR)/shared_chain.log | grep -c '^>')" -eq 1 ]
	@echo "scan-flush: stitch log with the hclk flops on chain 2, expected to fail the check"
	@! $(SCAN_CHECK) $(SCAN_LIST) $(SCAN_DIR)/shared_chain.log > $(SCAN_DIR)/shared_chain_check.log 2>&1
	@grep "FAIL" $(SCAN_DIR)/shared_chain_check.log
	@grep -q "^scan_chains: FAIL chain 3 has [0-9]* hclk flops, the stitch log puts all [0-9]* on chain 2" \
	    $(SCAN_DIR)/shared_chain_check.log
	@echo "scan-flush: the wrong chain for the hclk flops failed the check as it must"

# Check the chain list against the stitch log, then flush, measure and compare all six chains
# The flush takes each chain's length from the list, so a pass proves the list's lengths.
scan-flush: scan-flush-selftest
	$(SCAN_CHECK) $(SCAN_LIST) $(SCAN_STITCH_LOG) $(SCAN_LAYOUT)/final.v
	@echo "scan-flush: $(SCAN_LAYOUT)/final.v, lengths from $(SCAN_LIST):" $$($(SCAN_LENGTHS) $(SCAN_LIST))
	@start=$$(date +%s); \
	$(SIM) $(SCAN_FLAGS) $(SCAN_LAYOUT)/final.v $(XCHECK_MODELS) $$($(SCAN_LENGTHS) $(SCAN_LIST)) \
	    > $(SCAN_DIR)/flush.log 2>&1; status=$$?; \
	grep -E "^(scan:|FAIL|SCAN)" $(SCAN_DIR)/flush.log; \
	echo "scan-flush: took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx "SCAN PASS" $(SCAN_DIR)/flush.log
