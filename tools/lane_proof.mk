# Lane proof against the released lane

SBY := sby
YOSYS := yosys
Z3 := z3

LANE_PROOF_DIR := build/lane_proof
LANE_PROOF_TB := tb/dpd_proof_clock.v tb/dpd_proof_clock_gate.sv tb/dpd_mac_lane_forms_pkg.sv tb/dpd_mac_lane_proof.sv
LANE_FORMS_TB := tb/dpd_mac_lane_forms_pkg.sv tb/dpd_mac_lane_forms_proof.sv
LANE_FORMS_STEPS := 1 2 3 4 5 6 7 8
LANE_PROOF_BUDGET := 600

.PHONY: lane-proof lane-proof-forms lane-proof-selftest

# Write the job for one three-product multiplier file
# Every multiplier becomes a cut point, and the harness pairs equal operands with equal
# products. The shape count makes sure that paired multipliers compute the same function.
define lane_proof_job
	rm -rf $(1)
	mkdir -p $(1)
	@printf '%s\n' \
	    "[options]" \
	    "mode prove" \
	    "depth 14" \
	    "multiclock on" \
	    "timeout $(LANE_PROOF_BUDGET)" \
	    "" \
	    "[engines]" \
	    "smtbmc yices" \
	    "" \
	    "[script]" \
	    "read_verilog -formal dpd_proof_clock.v" \
	    "read_slang --top dpd_mac_lane_proof -G LANES=$(LANES) dpd_proof_clock_gate.sv dpd_mac_lane_forms_pkg.sv dpd_clkgate.sv dpd_mult.sv dpd_mac_lane.sv dpd_mult_released.sv dpd_mac_lane_released.sv dpd_mac_lane_proof.sv" \
	    "prep -top dpd_mac_lane_proof" \
	    "flatten" \
	    "select -assert-count 22 t:\$$mul" \
	    "select -assert-count 22 t:\$$mul r:A_SIGNED=1 %i r:B_SIGNED=1 %i r:A_WIDTH=16 %i" \
	    "select -assert-count 6 t:\$$mul r:B_WIDTH=17 %i r:Y_WIDTH=33 %i" \
	    "select -assert-count 8 t:\$$mul r:B_WIDTH=9 %i r:Y_WIDTH=25 %i" \
	    "select -assert-count 8 t:\$$mul r:B_WIDTH=8 %i r:Y_WIDTH=24 %i" \
	    "cutpoint t:\$$mul" \
	    "" \
	    "[files]" \
	    $(foreach file,$(LANE_PROOF_TB) rtl/dpd_clkgate.sv rtl/dpd_mac_lane.sv,"$(abspath $(file))") \
	    "dpd_mult.sv $(abspath $(2))" \
	    "dpd_mult_released.sv $(abspath tests/cases/released/dpd_mult.sv)" \
	    "dpd_mac_lane_released.sv $(abspath tests/cases/released/dpd_mac_lane.sv)" \
	    > $(1)/lane.sby
endef

# Prove the lane equal to the released lane at its ports
lane-proof: lane-proof-selftest lane-proof-forms
	@echo "lane-proof: lane against the released lane, LANES=$(LANES)"
	$(call lane_proof_job,$(LANE_PROOF_DIR)/good,rtl/dpd_mult.sv)
	cd $(LANE_PROOF_DIR)/good && $(SBY) -f lane.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary: (Elapsed clock|engine_)|DONE" run.log; \
	    if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" run.log; then echo "lane-proof: proved"; \
	    else echo "lane-proof: not proved (exit $$status)"; exit 1; fi

# Prove the product identity of both forms, step by step
# Steps 1 to 7 are bit-level facts about single products and sums. Step 8 takes them as
# polynomials of the operands and needs the ring simplifier, which works on constants,
# so the state functions are first replaced by constants.
LANE_FORMS_TACTIC := (then ackermannize_bv simplify solve-eqs (using-params simplify :som true) smt)

lane-proof-forms:
	@mkdir -p $(LANE_PROOF_DIR)/forms
	@for step in $(LANE_FORMS_STEPS); do \
	    query=$(LANE_PROOF_DIR)/forms/step_$$step.smt2; \
	    $(YOSYS) -q -l $(LANE_PROOF_DIR)/forms/step_$$step.log \
	        -p "read_slang --top dpd_mac_lane_forms_proof -G STEP=$$step $(LANE_FORMS_TB); prep -top dpd_mac_lane_forms_proof; async2sync; chformal -lower; write_smt2 -wires $$query.model" \
	        || { echo "lane-proof: step $$step did not elaborate"; exit 1; }; \
	    { cat $$query.model; \
	      echo "(declare-const s |dpd_mac_lane_forms_proof_s|)"; \
	      echo "(assert (|dpd_mac_lane_forms_proof_u| s))"; \
	      echo "(assert (not (|dpd_mac_lane_forms_proof_a| s)))"; \
	      if [ $$step -eq 8 ]; then echo "(check-sat-using $(LANE_FORMS_TACTIC))"; else echo "(check-sat)"; fi; \
	    } > $$query; \
	    verdict=$$($(Z3) -T:$(LANE_PROOF_BUDGET) $$query 2>&1); \
	    echo "lane-proof: product step $$step: $$verdict"; \
	    [ "$$verdict" = "unsat" ] || { echo "lane-proof: product step $$step not proved"; exit 1; }; \
	done

# Check that the proof fails on a lane whose pre-sum wraps at 16 bits
lane-proof-selftest:
	@mkdir -p $(LANE_PROOF_DIR)
	sed -f tests/cases/$(LANE_BAD).sed rtl/dpd_mult.sv > $(LANE_PROOF_DIR)/dpd_mult_bad.sv
	[ "$$(diff rtl/dpd_mult.sv $(LANE_PROOF_DIR)/dpd_mult_bad.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-proof: pre-sum wrapped at 16 bits, expected to fail"
	$(call lane_proof_job,$(LANE_PROOF_DIR)/bad,$(LANE_PROOF_DIR)/dpd_mult_bad.sv)
	cd $(LANE_PROOF_DIR)/bad && $(SBY) -f lane.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary: .*(FAIL|failed assertion)" run.log | head -3; \
	    if [ $$status -eq 2 ] && grep -q "returned FAIL for basecase" run.log; then \
	        echo "lane-proof: the wrapped pre-sum failed the proof with a trace, as it must"; \
	    else echo "lane-proof: the wrapped pre-sum ended with exit $$status and no trace"; exit 1; fi
