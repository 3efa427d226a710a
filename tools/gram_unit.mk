# Projection unit test against its release

GRAM_UNIT_DIR := build/gram_unit
GRAM_UNIT_SEED ?= 1
GRAM_UNIT_MODELS := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
GRAM_UNIT_FLAGS = sim --top dpd_gram_unit_tb --threads $(THREADS) --seed $(GRAM_UNIT_SEED) -nospecify --timescale 1ns/1ps \
    tb/dpd_gram_unit_tb.sv rtl/dpd_clkgate.sv $(GRAM_UNIT_DIR)/dpd_gram_released.sv $(GRAM_UNIT_MODELS)

.PHONY: gram-unit gram-unit-selftest gram-unit-released

# Write the released unit under its own name
gram-unit-released:
	@mkdir -p $(GRAM_UNIT_DIR)
	cp tests/cases/released/dpd_gram.sv $(GRAM_UNIT_DIR)/dpd_gram_released.sv
	grep -q "^module dpd_gram_released " $(GRAM_UNIT_DIR)/dpd_gram_released.sv

# Check that a unit which drops a kept G fails the test
gram-unit-selftest: gram-unit-released
	sed -f tests/cases/gram_kept_dropped.sed rtl/dpd_gram.sv > $(GRAM_UNIT_DIR)/dpd_gram_dropped.sv
	[ "$$(diff rtl/dpd_gram.sv $(GRAM_UNIT_DIR)/dpd_gram_dropped.sv | grep -c '^>')" -eq 1 ]
	@echo "gram-unit: unit with a dropped kept value, expected to fail"
	@$(SIM) $(GRAM_UNIT_FLAGS) $(GRAM_UNIT_DIR)/dpd_gram_dropped.sv > $(GRAM_UNIT_DIR)/selftest.log 2>&1; \
	    status=$$?; \
	    grep -m 3 -E "A_[0-3][0-3] is|GRAM UNIT" $(GRAM_UNIT_DIR)/selftest.log; \
	    if [ $$status -ne 0 ] && grep -qx "GRAM UNIT FAIL" $(GRAM_UNIT_DIR)/selftest.log; then \
	        echo "gram-unit: the dropped value failed as it must"; \
	    else \
	        echo "gram-unit: the test passed a dropped value"; exit 1; \
	    fi

# Compare the unit with the released one in every cycle
gram-unit: gram-unit-selftest
	@echo "gram-unit: rtl/dpd_gram.sv against commit $(GRAM_RELEASE), seed $(GRAM_UNIT_SEED)"
	@$(SIM) $(GRAM_UNIT_FLAGS) rtl/dpd_gram.sv > $(GRAM_UNIT_DIR)/unit.log 2>&1; status=$$?; \
	    grep -E "^gram-unit:|Error|GRAM UNIT" $(GRAM_UNIT_DIR)/unit.log | head -20; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GRAM_UNIT_DIR)/unit.log)" = "GRAM UNIT PASS" ]
