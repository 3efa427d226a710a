# Lane proof from reset, with the product identity proved on its own module

SBY ?= sby
YOSYS ?= yosys
Z3 ?= z3

LANE_RESET_DIR := build/lane_reset_proof
LANE_RESET_TB := tb/dpd_proof_clock.v tb/dpd_proof_clock_gate.sv tb/dpd_mac_lane_forms_pkg.sv tb/dpd_proof_cut.sv \
    tb/dpd_mac_lane_identity.sv tb/dpd_mac_lane_reset_proof.sv
LANE_RESET_DEPTH := 14
LANE_COVER_DEPTH := 20
LANE_RESET_BUDGET := 600
LANE_IDENTITY := tb/dpd_mac_lane_identity.sv
LANE_IDENTITY_BAD := lane_identity_sign
LANE_LEMMAS := presum bytes k1 k2 k3 low_rr low_ii low_ri low_ir high_rr high_ii high_ri high_ir rr ii ri ir
LANE_RING_TACTIC := (then ackermannize_bv simplify solve-eqs (using-params simplify :som true) smt)
LANE_GATE_MODEL := tb/dpd_proof_clock_gate.sv
LANE_GATE_BAD := clock_gate_open_high

.PHONY: lane-proof-reset lane-proof-identity lane-proof-gate lane-proof-reset-selftest lane-proof-identity-selftest \
    lane-proof-gate-selftest

# Why the parts may be proved apart
# The harness cuts every multiplier, in both lanes and in the identity module, so each
# product is a free value in every step. It assumes two things of these values. First,
# a product of a lane equals the identity module's product when their operands are
# equal. The shape counts below leave exactly three multiplier shapes, and each pair
# that the harness joins is one RTL product and one identity product of the same shape
# (signedness and widths), so the two compute the same function and the assumption
# holds of the uncut design. Second, the identity module's output holds. The identity
# target proves that output for every operand and base, on the same module uncut. The
# uncut design therefore meets both assumptions, and every behavior of it is a
# behavior of the cut harness, in which the accumulators agree once the released one
# is defined.
#
# The identity is proved in two layers on one source. Each lemma is an output of the
# uncut module and is proved alone, at the bit level. The last query reads the cut
# point module as a black box, so that each of the module's 26 wide values becomes a
# free value of its own, takes every lemma as given and proves the output with the
# ring simplifier. A cut point only frees a value, so every assignment of the
# uncut module is one of the cut module, it meets the lemmas, and so it meets the
# output.

# Write the harness job for one multiplier source
# The cover task reaches a second accumulate onto a defined accumulator, so the
# assumptions are seen to leave the compared cycles reachable.
define lane_reset_job
	rm -rf $(1)
	mkdir -p $(1)
	@printf '%s\n' \
	    "[tasks]" \
	    "prove" \
	    "cover" \
	    "" \
	    "[options]" \
	    "prove: mode prove" \
	    "prove: depth $(LANE_RESET_DEPTH)" \
	    "cover: mode cover" \
	    "cover: depth $(LANE_COVER_DEPTH)" \
	    "multiclock on" \
	    "timeout $(LANE_RESET_BUDGET)" \
	    "" \
	    "[engines]" \
	    "smtbmc yices" \
	    "" \
	    "[script]" \
	    "read_verilog -formal dpd_proof_clock.v" \
	    "read_slang --top dpd_mac_lane_reset_proof -G LANES=$(LANES) dpd_proof_clock_gate.sv dpd_mac_lane_forms_pkg.sv dpd_proof_cut.sv dpd_mac_lane_identity.sv dpd_clkgate.sv dpd_mult.sv dpd_mac_lane.sv dpd_mult_released.sv dpd_mac_lane_released.sv dpd_mac_lane_reset_proof.sv" \
	    "prep -top dpd_mac_lane_reset_proof" \
	    "flatten" \
	    "select -assert-count 22 t:\$$mul" \
	    "select -assert-count 22 t:\$$mul r:A_SIGNED=1 %i r:B_SIGNED=1 %i r:A_WIDTH=16 %i" \
	    "select -assert-count 6 t:\$$mul r:B_WIDTH=17 %i r:Y_WIDTH=33 %i" \
	    "select -assert-count 8 t:\$$mul r:B_WIDTH=9 %i r:Y_WIDTH=25 %i" \
	    "select -assert-count 8 t:\$$mul r:B_WIDTH=8 %i r:Y_WIDTH=24 %i" \
	    "cutpoint t:\$$mul" \
	    "" \
	    "[files]" \
	    $(foreach file,$(LANE_RESET_TB) rtl/dpd_clkgate.sv rtl/dpd_mac_lane.sv,"$(abspath $(file))") \
	    "dpd_mult.sv $(abspath $(2))" \
	    "dpd_mult_released.sv $(abspath tests/cases/released/dpd_mult.sv)" \
	    "dpd_mac_lane_released.sv $(abspath tests/cases/released/dpd_mac_lane.sv)" \
	    > $(1)/lane.sby
endef

# Run every query of the identity proof on one identity source
# $(1) is the run folder and $(2) the source. Each query leaves its verdict in
# $(1)/verdicts. The free query drops the lemmas and the consistent query the output,
# and both must be satisfiable, so that the cut points are seen to free their values
# and the lemmas to hold together.
define lane_identity_queries
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "lane-proof-identity: models of $(2), uncut and cut"
	@$(YOSYS) -q -l $(1)/uncut.log -p "read_slang --top dpd_mac_lane_identity tb/dpd_mac_lane_forms_pkg.sv tb/dpd_proof_cut.sv $(2); prep -top dpd_mac_lane_identity; select -assert-none t:dpd_proof_cut t:\$$anyseq; write_smt2 -wires $(1)/uncut.model" \
	    || { echo "lane-proof-identity: the uncut model was not written"; exit 1; }
	@$(YOSYS) -q -l $(1)/cut.log -p "read_verilog -sv -lib tb/dpd_proof_cut.sv; read_slang --top dpd_mac_lane_identity tb/dpd_mac_lane_forms_pkg.sv $(2); hierarchy -top dpd_mac_lane_identity; select -assert-count 26 t:dpd_proof_cut; cutpoint -blackbox; prep -top dpd_mac_lane_identity; select -assert-count 26 t:\$$anyseq; write_smt2 -wires $(1)/cut.model" \
	    || { echo "lane-proof-identity: the cut model was not written"; exit 1; }
	@: > $(1)/verdicts
	@for query in $(addprefix lemma_,$(LANE_LEMMAS)) free consistent equal; do \
	    file=$(1)/$$query.smt2; \
	    case $$query in lemma_*) model=uncut;; *) model=cut;; esac; \
	    { cat $(1)/$$model.model; \
	      echo "(declare-const s |dpd_mac_lane_identity_s|)"; \
	      case $$query in \
	      lemma_*) echo "(assert (not (|dpd_mac_lane_identity_n $$query| s)))"; echo "(check-sat)";; \
	      *) if [ $$query != free ]; then \
	             for lemma in $(LANE_LEMMAS); do echo "(assert (|dpd_mac_lane_identity_n lemma_$$lemma| s))"; done; \
	         fi; \
	         if [ $$query != consistent ]; then echo "(assert (not (|dpd_mac_lane_identity_n equal| s)))"; fi; \
	         echo "(check-sat-using $(LANE_RING_TACTIC))";; \
	      esac; \
	    } > $$file; \
	    start=$$(date +%s); \
	    verdict=$$($(Z3) -T:$(LANE_RESET_BUDGET) $$file 2>&1 | tr '\n' ' ' | sed 's/ *$$//'); \
	    echo "$$query $$verdict" >> $(1)/verdicts; \
	    echo "lane-proof-identity: $$query: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	done
endef

# Prove the lane equal to the released lane at its ports from reset
lane-proof-reset: lane-proof-reset-selftest lane-proof-identity lane-proof-gate
	@echo "lane-proof-reset: lane against the released lane from reset, LANES=$(LANES)"
	$(call lane_reset_job,$(LANE_RESET_DIR)/good,rtl/dpd_mult.sv)
	cd $(LANE_RESET_DIR)/good && $(SBY) -f lane.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary: (Elapsed clock|engine_|cover)|DONE" run.log; \
	    if [ $$status -eq 0 ] && grep -q "\[lane_prove\] DONE (PASS, rc=0)" run.log \
	        && grep -q "\[lane_cover\] DONE (PASS, rc=0)" run.log; then echo "lane-proof-reset: proved, and the cover reached"; \
	    else echo "lane-proof-reset: not proved (exit $$status)"; exit 1; fi

# Prove the product identity that the harness assumes
# Every lemma and the output must come back unsat, and the free and consistent
# queries sat. Anything else, a time-out or an unknown included, fails.
lane-proof-identity: lane-proof-identity-selftest
	$(call lane_identity_queries,$(LANE_RESET_DIR)/identity,$(LANE_IDENTITY))
	@awk '{ want = ($$1 == "free" || $$1 == "consistent") ? "sat" : "unsat"; \
	        if ($$2 != want || NF != 2) { print "lane-proof-identity: " $$1 " is not " want; bad = 1 } } \
	      END { exit bad }' $(LANE_RESET_DIR)/identity/verdicts
	@[ "$$(wc -l < $(LANE_RESET_DIR)/identity/verdicts)" -eq $(words $(LANE_LEMMAS) free consistent equal) ]
	@echo "lane-proof-identity: proved"

# Check that the identity proof fails on a lane form with Re k3 added
# Every lemma still holds, so the output query itself must find the difference.
lane-proof-identity-selftest:
	@mkdir -p $(LANE_RESET_DIR)
	sed -f tests/cases/$(LANE_IDENTITY_BAD).sed $(LANE_IDENTITY) > $(LANE_RESET_DIR)/dpd_mac_lane_identity_bad.sv
	[ "$$(diff $(LANE_IDENTITY) $(LANE_RESET_DIR)/dpd_mac_lane_identity_bad.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-proof-identity: Re with k3 added, expected to fail"
	$(call lane_identity_queries,$(LANE_RESET_DIR)/identity_bad,$(LANE_RESET_DIR)/dpd_mac_lane_identity_bad.sv)
	@if grep -q "^equal sat$$" $(LANE_RESET_DIR)/identity_bad/verdicts \
	    && [ "$$(grep -c "^lemma_[a-z0-9_]* unsat$$" $(LANE_RESET_DIR)/identity_bad/verdicts)" -eq $(words $(LANE_LEMMAS)) ]; then \
	    echo "lane-proof-identity: the wrong form failed the output query with every lemma proved, as it must"; \
	else echo "lane-proof-identity: the wrong form did not fail the output query alone"; exit 1; fi

# Check that the harness fails from reset on a lane whose pre-sum wraps at 16 bits
lane-proof-reset-selftest:
	@mkdir -p $(LANE_RESET_DIR)
	sed -f tests/cases/$(LANE_BAD).sed rtl/dpd_mult.sv > $(LANE_RESET_DIR)/dpd_mult_bad.sv
	[ "$$(diff rtl/dpd_mult.sv $(LANE_RESET_DIR)/dpd_mult_bad.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-proof-reset: pre-sum wrapped at 16 bits, expected to fail"
	$(call lane_reset_job,$(LANE_RESET_DIR)/bad,$(LANE_RESET_DIR)/dpd_mult_bad.sv)
	cd $(LANE_RESET_DIR)/bad && $(SBY) -f lane.sby prove > run.log 2>&1; status=$$?; \
	    grep -E "summary: .*(FAIL|failed assertion)" run.log | head -3; \
	    if [ $$status -eq 2 ] && grep -q "returned FAIL for basecase" run.log; then \
	        echo "lane-proof-reset: the wrapped pre-sum failed the proof with a trace from reset, as it must"; \
	    else echo "lane-proof-reset: the wrapped pre-sum ended with exit $$status and no trace"; exit 1; fi

# Run the proofs' clock gate model beside the kit's cell model
# The proofs cannot read the kit's model, which is built on a user-defined primitive, so
# the simulator compares the two on every sequence of four input vectors from both
# latch states. Each model holds one bit, so four steps reach every state and change.
define lane_gate_sim
	@rm -rf $(1)
	@mkdir -p $(1)
	sed 's/^module sg13g2_slgcp_1 (/module dpd_proof_clock_gate_model (/' $(2) > $(1)/dpd_proof_clock_gate_model.sv
	grep -q "^module dpd_proof_clock_gate_model (" $(1)/dpd_proof_clock_gate_model.sv
	@$(SIM) sim --top dpd_proof_clock_gate_tb --threads $(THREADS) -nospecify tb/dpd_proof_clock_gate_tb.sv \
	    $(1)/dpd_proof_clock_gate_model.sv -v $(LANE_CELLS)/sg13g2_stdcell.v -v $(LANE_CELLS)/sg13g2_udp.v --seed 1 \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@grep -E "^(clock gate model|FAIL)" $(1)/sim.log | head -6
endef

lane-proof-gate: lane-proof-gate-selftest
	$(call lane_gate_sim,$(LANE_RESET_DIR)/gate,$(LANE_GATE_MODEL))
	@if [ "$$(cat $(LANE_RESET_DIR)/gate/status)" -eq 0 ] && grep -q "^CLOCK GATE MODEL PASS$$" $(LANE_RESET_DIR)/gate/sim.log; then \
	    echo "lane-proof-gate: the model agrees with the kit's cell"; \
	else echo "lane-proof-gate: the model differs from the kit's cell"; exit 1; fi

# Check that the comparison fails on a model whose latch is open while the clock is high
lane-proof-gate-selftest:
	@mkdir -p $(LANE_RESET_DIR)
	sed -f tests/cases/$(LANE_GATE_BAD).sed $(LANE_GATE_MODEL) > $(LANE_RESET_DIR)/dpd_proof_clock_gate_bad.sv
	[ "$$(diff $(LANE_GATE_MODEL) $(LANE_RESET_DIR)/dpd_proof_clock_gate_bad.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-proof-gate: latch open while the clock is high, expected to fail"
	$(call lane_gate_sim,$(LANE_RESET_DIR)/gate_bad,$(LANE_RESET_DIR)/dpd_proof_clock_gate_bad.sv)
	@if [ "$$(cat $(LANE_RESET_DIR)/gate_bad/status)" -ne 0 ] && grep -q "^CLOCK GATE MODEL FAIL$$" $(LANE_RESET_DIR)/gate_bad/sim.log \
	    && grep -q "^FAIL latch" $(LANE_RESET_DIR)/gate_bad/sim.log; then \
	    echo "lane-proof-gate: the wrong model failed the comparison, as it must"; \
	else echo "lane-proof-gate: the wrong model passed the comparison"; exit 1; fi
