# Tap stream register slice unit test

SLICE_UNIT_DIR := build/slice_unit
SLICE_UNIT_BENCH := tb/dpd_stream_slice_unit_tb.sv
SLICE_UNIT_RTL := rtl/dpd_stream_slice.sv
SLICE_UNIT_SEEDS := 1 2 3 4
SLICE_UNIT_SIM = $(SIM) sim --top dpd_stream_slice_unit_tb --threads $(THREADS) -nospecify --timescale 1ns/1ps
# Each stand-in is SCRIPT:WORDS, with the script in tests/cases that breaks the slice and
# the words, joined by +, that the first failure must contain.
SLICE_UNIT_BAD := slice_skid_lost:sent+as slice_skid_overwrite:sent+as \
    slice_stall_moves:while+m_ready+was+low slice_ready_from_sink:s_ready+moved \
    slice_half_rate:at+full+rate

.PHONY: slice-unit slice-unit-selftest slice-unit-verilator

# Check that the test fails on each faulty copy of the slice
slice-unit-selftest: $(SLICE_UNIT_BENCH) $(SLICE_UNIT_RTL)
	@failed=0; \
	for entry in $(SLICE_UNIT_BAD); do \
	    script=$${entry%%:*}; words=$$(echo "$${entry#*:}" | tr + ' '); \
	    dir=$(SLICE_UNIT_DIR)/bad/$$script; mkdir -p $$dir; \
	    sed -f tests/cases/$$script.sed $(SLICE_UNIT_RTL) > $$dir/dpd_stream_slice.sv; \
	    if cmp -s $(SLICE_UNIT_RTL) $$dir/dpd_stream_slice.sv; then \
	        echo "slice-unit-selftest: $$script changes nothing in $(SLICE_UNIT_RTL)"; failed=1; continue; \
	    fi; \
	    $(SLICE_UNIT_SIM) --seed 1 $(SLICE_UNIT_BENCH) $$dir/dpd_stream_slice.sv +seed=1 > $$dir/run.log 2>&1; \
	    status=$$?; first=$$(grep -m 1 "FAIL:" $$dir/run.log | sed "s|.*FAIL: ||"); \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$dir/run.log)" = "SLICE UNIT FAIL" ] \
	        && echo "$$first" | grep -qF "$$words"; then \
	        echo "slice-unit-selftest: $$script failed as it must"; echo "  $$first"; \
	    else \
	        echo "slice-unit-selftest: $$script did not fail with '$$words'"; tail -n 3 $$dir/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the test on the slice for each seed
slice-unit: slice-unit-selftest slice-unit-verilator
	@mkdir -p $(SLICE_UNIT_DIR)
	@failed=0; \
	for seed in $(SLICE_UNIT_SEEDS); do \
	    log=$(SLICE_UNIT_DIR)/seed$$seed.log; \
	    $(SLICE_UNIT_SIM) --seed $$seed $(SLICE_UNIT_BENCH) $(SLICE_UNIT_RTL) +seed=$$seed > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "slice-unit: seed $$seed: $$last"; \
	    grep -E "^slice unit: [0-9]+ words" $$log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || [ "$$last" != "SLICE UNIT PASS" ]; then grep -m 3 "FAIL" $$log; failed=1; fi; \
	done; \
	exit $$failed

# Build and run the test in Verilator, as sign-off builds its benches
# The copy with a combinational ready must fail there too, because that check rests on
# the order in which the simulator wakes processes between clock edges.
SLICE_UNIT_VERILATOR_DIR := $(SLICE_UNIT_DIR)/verilator
SLICE_UNIT_VERILATOR_BAD := slice_ready_from_sink
SLICE_UNIT_VERILATE = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
    --top-module dpd_stream_slice_unit_tb $(SLICE_UNIT_BENCH)

slice-unit-verilator: $(SLICE_UNIT_BENCH) $(SLICE_UNIT_RTL) slice-unit-selftest
	@rm -rf $(SLICE_UNIT_VERILATOR_DIR)
	@failed=0; \
	for copy in rtl $(SLICE_UNIT_VERILATOR_BAD); do \
	    dir=$(SLICE_UNIT_VERILATOR_DIR)/$$copy; mkdir -p $$dir; \
	    if [ $$copy = rtl ]; then source=$(SLICE_UNIT_RTL); else source=$(SLICE_UNIT_DIR)/bad/$$copy/dpd_stream_slice.sv; fi; \
	    $(SLICE_UNIT_VERILATE) $$source --Mdir $$dir/obj > $$dir/build.log 2>&1 \
	        || { grep -m 10 -E "%(Error|Warning)" $$dir/build.log; echo "slice-unit-verilator: $$copy: the build failed"; \
	             failed=1; continue; }; \
	    $$dir/obj/Vdpd_stream_slice_unit_tb +seed=1 > $$dir/run.log 2>&1; status=$$?; \
	    first=$$(grep -m 1 "FAIL:" $$dir/run.log | sed "s|.*FAIL: ||"); \
	    if [ $$copy = rtl ]; then \
	        if [ $$status -eq 0 ] && grep -qx "SLICE UNIT PASS" $$dir/run.log && [ -z "$$first" ]; then \
	            echo "slice-unit-verilator: seed 1: SLICE UNIT PASS"; \
	        else \
	            echo "slice-unit-verilator: seed 1 failed"; echo "  $$first"; failed=1; \
	        fi; \
	    elif [ $$status -ne 0 ] && echo "$$first" | grep -qF "s_ready moved"; then \
	        echo "slice-unit-verilator: $$copy failed as it must"; echo "  $$first"; \
	    else \
	        echo "slice-unit-verilator: $$copy did not fail with 's_ready moved'"; failed=1; \
	    fi; \
	done; \
	exit $$failed
