# Derivative sample store unit test and the locked bench on a faulty store

STORE_M4_UNIT_DIR := $(BUILD_DIR)/store_m4_unit
STORE_M4_UNIT_BENCH := tb/dpd_store_m4_unit_tb.sv
STORE_M4_UNIT_RTL := rtl/m4/dpd_sample_store.sv rtl/m4/dpd_sram_bank.sv
STORE_M4_UNIT_512 := $(STORE_M4_UNIT_DIR)/dpd_sample_store_512.sv $(STORE_M4_UNIT_DIR)/dpd_sram_bank_512.sv
STORE_M4_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STORE_M4_UNIT_MODELS := $(STORE_M4_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $(STORE_M4_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(STORE_M4_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(STORE_M4_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(STORE_M4_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
STORE_M4_UNIT_SIM = $(SIM) sim --top dpd_store_m4_unit_tb --threads $(THREADS) -nospecify --timescale 1ns/1ps \
    -D FUNCTIONAL $(STORE_M4_UNIT_BENCH) rtl/dpd_clkgate.sv $(STORE_M4_UNIT_512) $(STORE_M4_UNIT_MODELS)
STORE_M4_UNIT_SEEDS := 1 2 3
# Each stand-in is SCRIPT:FILE:WORDS, with the script in tests/cases, the file of rtl/m4 that
# it breaks and the words, joined by +, that the log must contain. The repeated read must
# trip the store's own assertion.
STORE_M4_UNIT_BAD := store_capture_early:dpd_sample_store:the+512-word+store+gives \
    store_repeat_read:dpd_sample_store:bank+accessed+in+the+cycle+after+its+read \
    store_bank_address_idle:dpd_sram_bank:at+an+edge+without+an+access

.PHONY: store-m4-unit store-m4-unit-selftest store-m4-unit-512 store-m4-repeat-read

# Write the store of release 2.0 under names of its own
# Both stores have the same module names, so the 2.0 store and its bank wrapper are
# renamed into the build folder here, and nothing of the release is committed twice.
store-m4-unit-512:
	@mkdir -p $(STORE_M4_UNIT_DIR)
	sed -e 's/^module dpd_sample_store\b/module dpd_sample_store_512/' \
	    -e 's/^\( *\)dpd_sram_bank u_bank/\1dpd_sram_bank_512 u_bank/' \
	    rtl/dpd_sample_store.sv > $(STORE_M4_UNIT_DIR)/dpd_sample_store_512.sv
	sed -e 's/^module dpd_sram_bank\b/module dpd_sram_bank_512/' \
	    rtl/dpd_sram_bank.sv > $(STORE_M4_UNIT_DIR)/dpd_sram_bank_512.sv
	[ "$$(grep -c '^ *dpd_sram_bank_512 u_bank_[0-3] ' $(STORE_M4_UNIT_DIR)/dpd_sample_store_512.sv)" -eq 4 ]
	grep -q '^module dpd_sram_bank_512 ' $(STORE_M4_UNIT_DIR)/dpd_sram_bank_512.sv

# Check that the test fails on each faulty copy of the derivative's store
store-m4-unit-selftest: store-m4-unit-512
	@failed=0; \
	for entry in $(STORE_M4_UNIT_BAD); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; words=$$(echo "$${rest#*:}" | tr + ' '); \
	    dir=$(STORE_M4_UNIT_DIR)/bad/$$script; mkdir -p $$dir; \
	    sed -f tests/cases/$$script.sed rtl/m4/$$file.sv > $$dir/$$file.sv; \
	    if cmp -s rtl/m4/$$file.sv $$dir/$$file.sv; then \
	        echo "store-m4-unit-selftest: $$script changes nothing in rtl/m4/$$file.sv"; failed=1; continue; \
	    fi; \
	    rtl=$$(echo " $(STORE_M4_UNIT_RTL) " | sed "s| rtl/m4/$$file.sv | $$dir/$$file.sv |"); \
	    $(STORE_M4_UNIT_SIM) --seed 1 $$rtl +seed=1 > $$dir/run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$dir/run.log)" = "STORE M4 UNIT FAIL" ] \
	        && grep -qF "$$words" $$dir/run.log; then \
	        echo "store-m4-unit-selftest: $$script failed as it must"; \
	        grep -m 2 -E "^ERROR" $$dir/run.log | sed 's/^/  /'; \
	    else \
	        echo "store-m4-unit-selftest: $$script did not fail with '$$words'"; tail -n 3 $$dir/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the test on the derivative's store for each seed
store-m4-unit: store-m4-unit-selftest
	@failed=0; \
	for seed in $(STORE_M4_UNIT_SEEDS); do \
	    log=$(STORE_M4_UNIT_DIR)/seed$$seed.log; start=$$(date +%s); \
	    $(STORE_M4_UNIT_SIM) --seed $$seed $(STORE_M4_UNIT_RTL) +seed=$$seed > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "store-m4-unit: seed $$seed: $$last ($$(( $$(date +%s) - start )) s)"; \
	    grep -E "^store m4 unit: [0-9]+ " $$log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || [ "$$last" != "STORE M4 UNIT PASS" ] || grep -q "^ERROR" $$log; then \
	        grep -m 3 -E "FAIL|^ERROR" $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the locked bench on the derivative with the repeat-read store
# Every run of design_m4.json goes once on the derivative's own RTL, which must pass, and
# once with the store that repeats each read, which must fail. The repeated read takes
# the held address of the same bank, so the kit's model returns the same word, and only
# the store's assertion can show it. Each failure is reported by kind.
STORE_M4_REPEAT_DIR := $(BUILD_DIR)/store_m4_repeat
STORE_M4_REPEAT_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_m4.json"))["bench"]["plusargs"]))')
STORE_M4_REPEAT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design_m4.json"))["clocks"][0]["period_ns"])')
STORE_M4_REPEAT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_m4.json"))["files"]))')
STORE_M4_REPEAT_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_m4.json"))["bench"]["files"]))')
STORE_M4_REPEAT_SIM = $(SIM) sim --top dpd_est_tb --threads 1 --build-threads 1 --seed 1 -nospecify -D FUNCTIONAL $(STORE_M4_REPEAT_BENCH) \
    $(STORE_M4_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $(STORE_M4_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(STORE_M4_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(STORE_M4_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

store-m4-repeat-read:
	$(if $(STORE_M4_REPEAT_RUNS),,$(error store-m4-repeat-read: design_m4.json gives no bench runs))
	$(if $(filter rtl/m4/dpd_sample_store.sv,$(STORE_M4_REPEAT_RTL)),,$(error store-m4-repeat-read: design_m4.json names no rtl/m4/dpd_sample_store.sv))
	@rm -rf $(STORE_M4_REPEAT_DIR)
	@mkdir -p $(STORE_M4_REPEAT_DIR)/rtl $(STORE_M4_REPEAT_DIR)/repeat
	sed -f tests/cases/store_repeat_read.sed rtl/m4/dpd_sample_store.sv > $(STORE_M4_REPEAT_DIR)/dpd_sample_store.sv
	[ "$$(diff rtl/m4/dpd_sample_store.sv $(STORE_M4_REPEAT_DIR)/dpd_sample_store.sv | grep -c '^>')" -eq 1 ]
	@echo "store-m4-repeat-read: $(words $(STORE_M4_REPEAT_RUNS)) runs at $(STORE_M4_REPEAT_PERIOD) ns, each on the RTL and on the repeat-read store"
	@start=$$(date +%s); \
	for run in $(STORE_M4_REPEAT_RUNS); do \
	    for copy in rtl repeat; do \
	        if [ $$copy = rtl ]; then rtl="$(STORE_M4_REPEAT_RTL)"; \
	        else rtl=$$(echo " $(STORE_M4_REPEAT_RTL) " | sed "s| rtl/m4/dpd_sample_store.sv | $(STORE_M4_REPEAT_DIR)/dpd_sample_store.sv |"); fi; \
	        log=$(STORE_M4_REPEAT_DIR)/$$copy/$$run.log; \
	        { $(STORE_M4_REPEAT_SIM) $$rtl $$(echo $$run | tr , ' ') +period_ns=$(STORE_M4_REPEAT_PERIOD) > $$log 2>&1; \
	          echo $$? > $$log.status; } & \
	        while [ $$(jobs -r | wc -l) -ge $(THREADS) ]; do wait -n; done; \
	    done; \
	done; \
	wait; \
	echo "store-m4-repeat-read: all runs ended in $$(( $$(date +%s) - start )) s"; \
	error=0; failed_runs=0; assert_runs=0; data_runs=0; \
	for run in $(STORE_M4_REPEAT_RUNS); do \
	    log=$(STORE_M4_REPEAT_DIR)/rtl/$$run.log; \
	    if [ "$$(cat $$log.status)" -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	        echo "store-m4-repeat-read: $$run fails on the derivative's own RTL"; grep -m 3 -E "^FAIL|^ERROR" $$log; error=1; \
	    fi; \
	    log=$(STORE_M4_REPEAT_DIR)/repeat/$$run.log; status=$$(cat $$log.status); last=$$(tail -n 1 $$log); \
	    asserts=$$(grep -c "bank accessed in the cycle after its read" $$log); \
	    fails=$$(grep -c "^FAIL" $$log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        echo "  $$run: passes"; \
	    elif [ $$asserts -eq 0 ] && [ $$fails -eq 0 ]; then \
	        echo "  $$run: ended without a store assertion or a bench failure ($$last)"; error=1; \
	    else \
	        failed_runs=$$((failed_runs + 1)); \
	        [ $$asserts -gt 0 ] && assert_runs=$$((assert_runs + 1)); \
	        [ $$fails -gt 0 ] && data_runs=$$((data_runs + 1)); \
	        echo "  $$run: fails, $$asserts store assertions, $$fails bench failures, last line $$last"; \
	        grep -m 1 "^FAIL" $$log | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "store-m4-repeat-read: $$failed_runs of $(words $(STORE_M4_REPEAT_RUNS)) runs fail on the repeat-read store," \
	    "$$assert_runs on the store's assertion and $$data_runs on the bench's own checks"; \
	if [ $$error -ne 0 ]; then exit 1; fi; \
	if [ $$failed_runs -eq 0 ]; then echo "store-m4-repeat-read: the locked bench passes the repeat-read store"; exit 1; fi; \
	echo "store-m4-repeat-read: the locked bench fails the repeat-read store as it must"

# Run the locked bench with the pin check bound into every macro of the derivative
# The workload run must pass on the derivative's RTL and fail on the bank wrapper whose
# address register loads while its macro idles, which no port of the block shows.
STORE_M4_PINS_DIR := $(BUILD_DIR)/store_m4_pins
STORE_M4_PINS_CHECK := tb/dpd_sram_pin_check.sv

.PHONY: store-m4-pins
store-m4-pins:
	$(if $(filter rtl/m4/dpd_sram_bank.sv,$(STORE_M4_REPEAT_RTL)),,$(error store-m4-pins: design_m4.json names no rtl/m4/dpd_sram_bank.sv))
	@mkdir -p $(STORE_M4_PINS_DIR)
	sed -f tests/cases/store_bank_address_idle.sed rtl/m4/dpd_sram_bank.sv > $(STORE_M4_PINS_DIR)/dpd_sram_bank.sv
	[ "$$(diff rtl/m4/dpd_sram_bank.sv $(STORE_M4_PINS_DIR)/dpd_sram_bank.sv | grep -c '^>')" -eq 1 ]
	@echo "store-m4-pins: workload run at $(STORE_M4_REPEAT_PERIOD) ns with the pin check, on the RTL"
	@start=$$(date +%s); \
	$(STORE_M4_REPEAT_SIM) $(STORE_M4_PINS_CHECK) $(STORE_M4_REPEAT_RTL) +test=workload +period_ns=$(STORE_M4_REPEAT_PERIOD) \
	    > $(STORE_M4_PINS_DIR)/rtl.log 2>&1; status=$$?; last=$$(tail -n 1 $(STORE_M4_PINS_DIR)/rtl.log); \
	echo "store-m4-pins: RTL: $$last ($$(( $$(date +%s) - start )) s)"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "^ERROR" $(STORE_M4_PINS_DIR)/rtl.log; then \
	    grep -m 3 -E "^FAIL|^ERROR" $(STORE_M4_PINS_DIR)/rtl.log; exit 1; \
	fi
	@echo "store-m4-pins: the same run on the bank wrapper that loads its address while idle, expected to fail"
	@start=$$(date +%s); \
	rtl=$$(echo " $(STORE_M4_REPEAT_RTL) " | sed "s| rtl/m4/dpd_sram_bank.sv | $(STORE_M4_PINS_DIR)/dpd_sram_bank.sv |"); \
	$(STORE_M4_REPEAT_SIM) $(STORE_M4_PINS_CHECK) $$rtl +test=workload +period_ns=$(STORE_M4_REPEAT_PERIOD) \
	    > $(STORE_M4_PINS_DIR)/idle_address.log 2>&1; status=$$?; \
	echo "store-m4-pins: idle address: $$(grep -c 'at an edge without an access' $(STORE_M4_PINS_DIR)/idle_address.log) pin errors ($$(( $$(date +%s) - start )) s)"; \
	grep -m 1 "at an edge without an access" $(STORE_M4_PINS_DIR)/idle_address.log; \
	if [ $$status -ne 0 ] && grep -q "A_ADDR moved .* at an edge without an access" $(STORE_M4_PINS_DIR)/idle_address.log; then \
	    echo "store-m4-pins: the idle address failed as it must"; \
	else \
	    echo "store-m4-pins: the pin check passed an address register that loads while idle"; exit 1; \
	fi
