# Tap unit test against the released tap unit

SIM ?= poppy
TAPS_UNIT_DIR := build/taps_unit
TAPS_UNIT_GOLDEN := tests/cases/released/dpd_taps.sv
TAPS_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TAPS_UNIT_BENCH := tb/dpd_taps_unit_tb.sv
TAPS_UNIT_FILES := rtl/dpd_clkgate.sv rtl/dpd_stream_slice.sv $(TAPS_UNIT_GOLDEN) \
    -v $(TAPS_UNIT_KIT)/sg13g2_stdcell.v -v $(TAPS_UNIT_KIT)/sg13g2_udp.v
TAPS_UNIT_RUNS := 1:1 1:2 1:3 1:4 1:5 1:6 1:7 1:8 2:1 2:2 3:1 3:2
# Each stand-in is SCRIPT:FILE:WORD, with the script in tests/cases, the file that it breaks,
# and a word that the first failure must contain.
TAPS_UNIT_BAD := taps_unit_rounding:rtl/dpd_taps.sv:beat \
    taps_unit_stall_beat:rtl/dpd_taps.sv:beat \
    taps_unit_lost_sum:rtl/dpd_taps.sv:beat \
    taps_unit_sign_row:rtl/dpd_taps.sv:operand \
    taps_unit_late_update:tb/dpd_taps_unit_tb.sv:assumption

.PHONY: taps-unit taps-unit-selftest

# Run the unit test for each lane count and seed, LANES:SEED
taps-unit: $(TAPS_UNIT_GOLDEN)
	@mkdir -p $(TAPS_UNIT_DIR)
	@failed=0; \
	for entry in $(TAPS_UNIT_RUNS); do \
	    lanes=$${entry%%:*}; seed=$${entry#*:}; log=$(TAPS_UNIT_DIR)/lanes$${lanes}_seed$$seed.log; \
	    $(SIM) sim --top dpd_taps_unit_tb -G LANES=$$lanes --seed $$seed --threads $(THREADS) -nospecify \
	        $(TAPS_UNIT_BENCH) rtl/dpd_taps.sv $(TAPS_UNIT_FILES) +seed=$$seed > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    echo "taps-unit: LANES=$$lanes seed $$seed: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "UNIT PASS" ]; then grep -m 3 "FAIL" $$log; failed=1; fi; \
	done; \
	exit $$failed

# Check that the unit test fails on stand-ins that sed makes from the unit or the test
taps-unit-selftest: $(TAPS_UNIT_GOLDEN)
	@failed=0; \
	for entry in $(TAPS_UNIT_BAD); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; word=$${rest#*:}; \
	    stand_in=$(TAPS_UNIT_DIR)/$$script/$$(basename $$file); log=$(TAPS_UNIT_DIR)/$$script/run.log; \
	    mkdir -p $(TAPS_UNIT_DIR)/$$script; \
	    sed -f tests/cases/$$script.sed $$file > $$stand_in; \
	    if cmp -s $$file $$stand_in; then \
	        echo "taps-unit-selftest: $$script changes nothing in $$file"; failed=1; continue; \
	    fi; \
	    sources=$$(echo " $(TAPS_UNIT_BENCH) rtl/dpd_taps.sv " | sed "s| $$file | $$stand_in |"); \
	    $(SIM) sim --top dpd_taps_unit_tb -G LANES=1 --seed 1 --threads $(THREADS) -nospecify \
	        $$sources $(TAPS_UNIT_FILES) +seed=1 > $$log 2>&1; \
	    status=$$?; first=$$(grep -m 1 "FAIL:" $$log | sed "s|.*FAIL: ||"); \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "UNIT FAIL" ] && echo "$$first" | grep -q "$$word"; then \
	        echo "taps-unit-selftest: $$script failed as it must"; echo "$$first"; \
	    else \
	        echo "taps-unit-selftest: $$script did not fail with '$$word'"; failed=1; \
	    fi; \
	done; \
	exit $$failed
