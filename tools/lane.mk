# Lane against the released lane

LANE_DIR := build/lane
LANE_RTL := rtl/dpd_clkgate.sv rtl/dpd_mult.sv rtl/dpd_mac_lane.sv
LANE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANE_BAD := lane_presum_wrap
LANE_SEEDS := 1 2 3

.PHONY: lane-released lane-unit lane-unit-selftest lane-equiv lane-equiv-selftest lane-timing

# Copy the released lane with its modules renamed
# It gets an unused scan_en input, so that both lanes have the same ports.
lane-released:
	@mkdir -p $(LANE_DIR)/released
	cp tests/cases/released/dpd_mult.sv $(LANE_DIR)/released/dpd_mult_released.sv
	sed 's/^\( *input  logic *\)rst_n,$$/&\n\1scan_en,/' tests/cases/released/dpd_mac_lane.sv \
	    > $(LANE_DIR)/released/dpd_mac_lane_released.sv
	grep -q "^module dpd_mult_released" $(LANE_DIR)/released/dpd_mult_released.sv
	grep -q "^module dpd_mac_lane_released" $(LANE_DIR)/released/dpd_mac_lane_released.sv
	grep -q "^ *input  logic *scan_en,$$" $(LANE_DIR)/released/dpd_mac_lane_released.sv
	[ "$$(grep -c "dpd_mult_released u_mult" $(LANE_DIR)/released/dpd_mac_lane_released.sv)" -eq 4 ]

LANE_RELEASED_RTL = $(LANE_DIR)/released/dpd_mult_released.sv $(LANE_DIR)/released/dpd_mac_lane_released.sv
LANE_SIM = $(SIM) sim --top dpd_mac_lane_unit_tb --threads $(THREADS) -nospecify tb/dpd_mac_lane_unit_tb.sv \
    -v $(LANE_CELLS)/sg13g2_stdcell.v -v $(LANE_CELLS)/sg13g2_udp.v

# Run both lanes side by side, one run per seed
lane-unit: lane-released lane-unit-selftest
	@failed=0; \
	for seed in $(LANE_SEEDS); do \
	    log=$(LANE_DIR)/unit_$$seed.log; \
	    $(LANE_SIM) --seed $$seed $(LANE_RTL) $(LANE_RELEASED_RTL) +seed=$$seed > $$log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $$log); \
	    grep -E "^lane unit: [0-9]+ compares" $$log; \
	    echo "lane-unit: seed $$seed: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "LANE UNIT PASS" ]; then grep -m 3 "^FAIL" $$log; failed=1; fi; \
	done; \
	exit $$failed

# Check that a lane whose pre-sum wraps at 16 bits fails
lane-unit-selftest: lane-released
	@mkdir -p $(LANE_DIR)/bad
	sed -f tests/cases/$(LANE_BAD).sed rtl/dpd_mult.sv > $(LANE_DIR)/bad/dpd_mult.sv
	[ "$$(diff rtl/dpd_mult.sv $(LANE_DIR)/bad/dpd_mult.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-unit: pre-sum wrapped at 16 bits, expected to fail"
	@$(LANE_SIM) --seed 1 $(filter-out rtl/dpd_mult.sv,$(LANE_RTL)) $(LANE_DIR)/bad/dpd_mult.sv $(LANE_RELEASED_RTL) +seed=1 \
	    > $(LANE_DIR)/bad/unit.log 2>&1; status=$$?; \
	grep -m 1 "^FAIL" $(LANE_DIR)/bad/unit.log; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(LANE_DIR)/bad/unit.log)" = "LANE UNIT FAIL" ]; then \
	    echo "lane-unit: the wrapped pre-sum failed as it must"; \
	else \
	    echo "lane-unit: the unit test passed a wrapped pre-sum"; exit 1; \
	fi

# Prove the lane equal to the released lane at the block's lane count
# The checker refuses paths through a link and inputs in its own folder, so each job
# runs in the real build folder with its inputs one folder below. The released lane
# holds its operands and sums by enables where the lane gates its clock, so the job
# lets a clock gate stand for an enable.
LANE_EQ_BUDGET := 1800

define lane_equiv_job
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net
	$(SYNTH) ref --top dpd_mac_lane_released -G LANES=$(LANES) --lib $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(LANE_RELEASED_RTL) > $(1)/ref.log 2>&1
	env THREADS=$(THREADS) $(SYNTH) tools/lane_synth.tcl $(1)/synth $(KIT_DIR) $(LANES) $(2) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep "FLOW-040" $(1)/synth.log
	cp $(1)/synth/dpd_mac_lane.v $(1)/net/
	cp -r $(1)/synth/stages $(1)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['net/dpd_mac_lane.v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: 'dpd_mac_lane_released'" \
	    "verilog_design2_top: 'dpd_mac_lane'" \
	    "liberty_files: ['$(realpath $(KIT_DIR))/sg13g2_stdcell_slow_1p08V_125C.lib']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "clock_gates: as_enables" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(LANE_EQ_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef

LANE_EQ_DIR = $(realpath build)/lane_equiv

lane-equiv: $(STAMPS)/kit.done lane-released lane-equiv-selftest
	$(if $(realpath build),,$(error lane-equiv: no build folder))
	@echo "lane-equiv: lane against the released lane, LANES=$(LANES)"
	$(call lane_equiv_job,$(LANE_EQ_DIR)/good,$(LANE_RTL))
	cd $(LANE_EQ_DIR)/good && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; \
	    echo "lane-equiv: exit $$status"; exit $$status

# Check that the proof fails on a lane whose pre-sum wraps at 16 bits
lane-equiv-selftest: $(STAMPS)/kit.done lane-released
	$(if $(realpath build),,$(error lane-equiv: no build folder))
	@mkdir -p $(LANE_DIR)/bad
	sed -f tests/cases/$(LANE_BAD).sed rtl/dpd_mult.sv > $(LANE_DIR)/bad/dpd_mult.sv
	[ "$$(diff rtl/dpd_mult.sv $(LANE_DIR)/bad/dpd_mult.sv | grep -c '^>')" -eq 1 ]
	@echo "lane-equiv: pre-sum wrapped at 16 bits, expected to fail"
	$(call lane_equiv_job,$(LANE_EQ_DIR)/bad,$(filter-out rtl/dpd_mult.sv,$(LANE_RTL)) $(LANE_DIR)/bad/dpd_mult.sv)
	cd $(LANE_EQ_DIR)/bad && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -5 run.log; \
	    if [ $$status -eq 1 ]; then echo "lane-equiv: the wrapped pre-sum failed the proof as it must"; \
	    else echo "lane-equiv: the wrapped pre-sum ended with exit $$status, not 1"; exit 1; fi

# Report the lane's setup paths in the synthesized netlist, the worst of each register group first
# The netlist is timed as written, like the block's own timing report.
lane-timing: $(SYNTH_NETLIST)
	@mkdir -p $(LANE_DIR)
	env SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	    $(SYNTH) tools/lane_timing.tcl $(SYNTH_NETLIST) $(KIT_DIR) $(FUNC_SDC) > $(LANE_DIR)/timing.txt 2>&1 \
	    || { tail -20 $(LANE_DIR)/timing.txt; exit 1; }
	grep -E "^(g_lane|  g_lane)" $(SYNTH_DIR)/cells_by_unit.txt
	@grep "^Endpoint" $(LANE_DIR)/timing.txt \
	    | sed -E 's/^Endpoint .*u_lane\.([a-z_0-9]+(\.[a-z_0-9]+)?)[^ ]* *.*slack ([-0-9.]+).*/\3 \1/' \
	    | awk '!seen[$$2]++' | sort -n | head -12
