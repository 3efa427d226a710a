# Equivalence of the hold layout with the patched RTL

# The checker refuses paths through a link, so it runs in the real build folder. The
# synthesis stages of release 1.2 guide it, since the changed netlist keeps those cells.
# A copy of the netlist with two outputs swapped must be found to differ.
HOLD_EQ_DIR = $(realpath build)/equiv_hold
HOLD_EQ_NETLIST ?= build/layout_hold/final.v

.PHONY: hold-equiv
hold-equiv: $(HOLD_DESIGN) $(HOLD_EQ_NETLIST) $(SYNTH_NETLIST)
	$(if $(realpath build),,$(error hold-equiv: no build folder))
	@echo "eqcheck: $(HOLD_EQ_NETLIST) against the patched RTL"
	rm -rf $(HOLD_EQ_DIR) $(HOLD_EQ_DIR)_swapped $(HOLD_EQ_DIR)_swapped.v
	mkdir -p $(HOLD_EQ_DIR)/ref
	$(SYNTH) ref $(EQ_REF_FLAGS) --findings $(HOLD_EQ_DIR)/ref/findings.txt -o $(HOLD_EQ_DIR)/ref/ref.v \
	    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HOLD_DESIGN))
	tclsh tools/eqcheck_job.tcl $(HOLD_EQ_DIR) $(HOLD_EQ_NETLIST) $(SYNTH_DIR)/stages $(realpath $(KIT_DIR)) $(THREADS)
	cd $(HOLD_EQ_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -20 run.log; exit $$status
	@echo "eqcheck: a copy with two outputs swapped against the patched RTL, expected to differ"
	mkdir -p $(HOLD_EQ_DIR)_swapped/ref
	sed -f tests/cases/hold_equiv_swapped_outputs.sed $(HOLD_EQ_NETLIST) > $(HOLD_EQ_DIR)_swapped.v
	! cmp -s $(HOLD_EQ_NETLIST) $(HOLD_EQ_DIR)_swapped.v
	cp $(HOLD_EQ_DIR)/ref/* $(HOLD_EQ_DIR)_swapped/ref/
	tclsh tools/eqcheck_job.tcl $(HOLD_EQ_DIR)_swapped $(HOLD_EQ_DIR)_swapped.v $(SYNTH_DIR)/stages \
	    $(realpath $(KIT_DIR)) $(THREADS)
	cd $(HOLD_EQ_DIR)_swapped && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log || tail -5 run.log; \
	    if [ $$status -ne 1 ]; then echo "hold-equiv: the swapped outputs were not found to differ"; exit 1; fi
	@echo "hold-equiv: the hold layout equals the patched RTL, and the copy with swapped outputs differs"
