# Proof of the sequencer against its release

SEQ_EQ_DIR = $(realpath build)/equiv_seq
SEQ_EQ_LANES := 1

# Write the released sequencer with spare scan_en and cfg_hold inputs, synthesize the candidate and write the job
# $(1) is the work folder and $(2) the candidate's source.
# The released sequencer has no hold, so the proof leaves cfg_hold free and takes the
# window copy of the hold off the ports of the candidate's netlist. The hold bench tests
# that copy.
define seq_proof_setup
	rm -rf $(1)
	mkdir -p $(1)/golden $(1)/ref $(1)/net
	sed -e 's/^\(    input  logic  *\)rst_n,$$/&\n\1scan_en,/' \
	    -e 's/^\(    input  logic  *\)\[19:0\]\( *\)cfg_floor,$$/&\n\1      \2cfg_hold,/' \
	    tests/cases/released/dpd_seq.sv > $(1)/golden/dpd_seq_released.sv
	[ "$$(grep -c 'scan_en\|cfg_hold\|dpd_seq_released' $(1)/golden/dpd_seq_released.sv)" -eq 3 ]
	$(SYNTH) ref --top dpd_seq_released -G LANES=$(SEQ_EQ_LANES) \
	    --lib $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(1)/golden/dpd_seq_released.sv \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	env KIT_DIR=$(KIT_DIR) LANES=$(SEQ_EQ_LANES) THREADS=$(THREADS) \
	    $(SYNTH) tools/synth_unit.tcl dpd_seq $(1)/unit rtl/dpd_clkgate.sv $(2) \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "^Note: \[FLOW-040\]" $(1)/synth.log
	sed -e '/^module dpd_seq(/,/);$$/s/ hold,//' -e 's/^  output hold;$$/  wire hold;/' \
	    $(1)/unit/dpd_seq.v > $(1)/net/dpd_seq.v
	[ "$$(diff $(1)/unit/dpd_seq.v $(1)/net/dpd_seq.v | grep -c '^>')" -eq 2 ]
	cp -r $(1)/unit/stages $(1)/stages
	@golden_x=free; \
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(1)/ref/findings.txt; then golden_x=dont_care; fi; \
	kit=$$(realpath $(KIT_DIR)); \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['net/dpd_seq.v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: 'dpd_seq_released'" \
	    "verilog_design2_top: 'dpd_seq'" \
	    "liberty_files: ['$$kit/sg13g2_stdcell_slow_1p08V_125C.lib']" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "clock_gates: as_enables" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml; \
	echo "equiv-seq: job in $(1)/job.yaml, golden_x $$golden_x"
endef

.PHONY: equiv-seq equiv-seq-selftest

# Prove that a late e0 load fails the proof
equiv-seq-selftest: $(STAMPS)/kit.done
	$(if $(realpath build),,$(error equiv-seq: no build folder))
	@echo "equiv-seq: sequencer with e0 loaded one cycle late, expected to fail"
	mkdir -p $(SEQ_EQ_DIR)_bad
	sed -f tests/cases/seq_e0_late.sed rtl/dpd_seq.sv > $(SEQ_EQ_DIR)_bad/dpd_seq.sv
	[ "$$(diff rtl/dpd_seq.sv $(SEQ_EQ_DIR)_bad/dpd_seq.sv | grep -c '^>')" -eq 1 ]
	$(call seq_proof_setup,$(SEQ_EQ_DIR)_bad/proof,$(SEQ_EQ_DIR)_bad/dpd_seq.sv)
	cd $(SEQ_EQ_DIR)_bad/proof && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; \
	    if [ $$status -eq 1 ]; then echo "equiv-seq: the late load failed the proof as it must"; \
	    else echo "equiv-seq: the late load ended with exit $$status, not 1"; exit 1; fi

# Prove the sequencer equal to the released one with scan_en held at 0
equiv-seq: equiv-seq-selftest
	@echo "equiv-seq: rtl/dpd_seq.sv against the released sequencer, LANES=$(SEQ_EQ_LANES)"
	$(call seq_proof_setup,$(SEQ_EQ_DIR),rtl/dpd_seq.sv)
	cd $(SEQ_EQ_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; exit $$status
