# dpd_est build

SHELL := /bin/bash
.DEFAULT_GOAL := synth

THREADS ?= 4
LANES ?= 1
SIGNOFF_CONFIG := signoff/dpd_est.toml
FAST_CONFIG := signoff/dpd_est_fast.toml

# Read the design sources from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE :=
endif

# Name the build folders and inputs
KIT_DIR := build/kit
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dpd_est.v
STAMPS := build/stamps
FUNC_SDC := constraints/dpd_est_func_125.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
KIT_SOURCES := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    sg13g2_stdcell/lef/sg13g2_tech.lef)

# Include the layout stages
-include flow/layout.mk

# Choose the last stage that CI runs, with its netlist and layout
LAST_STAGE ?= $(if $(wildcard flow/layout.mk),place,synth)
EQ_NETLIST ?= $(if $(wildcard flow/layout.mk),build/layout/6_place.v,$(SYNTH_NETLIST))
EARLY_INPUT ?= $(if $(wildcard flow/layout.mk),build/layout/6_place.def,$(SYNTH_NETLIST))
LAYOUT_FINAL ?= eco

include tools/tools.mk
include tools/xcheck.mk
include tools/taps_unit.mk
include tools/slice_unit.mk
include tools/lane.mk
include tools/lane_proof.mk
include tools/equiv_seq.mk
include tools/gram_unit.mk
include tools/test_mode.mk
include tools/dcd.mk
include tools/hold_bench.mk

# Keep the released units for the unit tests and proofs
# The copies in tests/cases/released are committed, so a clone without history runs
# the tests. This target writes them again from the release commit.
RELEASED_COMMIT := aa22585
RELEASED_UNITS := dpd_taps dpd_seq dpd_gram dpd_dcd dpd_mac_lane dpd_mult

.PHONY: released-units
released-units:
	@mkdir -p tests/cases/released
	@for unit in $(RELEASED_UNITS); do \
	    { echo "// Released $$unit, written by make released-units from commit $(RELEASED_COMMIT)"; \
	      git show $(RELEASED_COMMIT):rtl/$$unit.sv | sed -e '1d' -e "s/^module $$unit\b/module $${unit}_released/" \
	          -e 's/^\( *\)dpd_mult /\1dpd_mult_released /'; \
	    } > tests/cases/released/$$unit.sv || exit 1; \
	    grep -q "^module $${unit}_released" tests/cases/released/$$unit.sv || { echo "released-units: no module $$unit"; exit 1; }; \
	    echo "released-units: wrote tests/cases/released/$$unit.sv"; \
	done

# Stamp stage inputs by content
# A stamp file is rewritten only when the hash of its inputs changes, so stages
# rerun on content and not on file dates.
define content_stamp
$(STAMPS)/$(1).stamp: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new || { rm -f $$@.new; echo "stamp: an input of $(1) is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call content_stamp,kit,scripts/grade.tcl $(KIT_SOURCES),grade))
$(eval $(call content_stamp,synth,$(RTL_FILES) $(wildcard design.json) $(SDC_FILES) tools/synth.tcl $(STAMPS)/kit.stamp,LANES=$(LANES) RTL_INCLUDE=$(RTL_INCLUDE)))
$(eval $(call content_stamp,equiv,$(EQ_NETLIST) $(RTL_FILES) $(EQ_SCRIPTS) $(STAMPS)/synth.stamp,LANES=$(LANES)))
$(eval $(call content_stamp,derate,$(SYNTH_NETLIST) $(SDC_FILES) tests/derate_probe.tcl tests/derate_test.tcl $(STAMPS)/kit.stamp,derate))

# Make the graded kit copies
$(STAMPS)/kit.done: $(STAMPS)/kit.stamp
	tclsh scripts/grade.tcl $(KIT_DIR)
	touch $@

$(STAMPS)/synth.stamp: $(STAMPS)/kit.done
$(STAMPS)/equiv.stamp: $(LAST_STAGE) $(SYNTH_NETLIST)
$(STAMPS)/derate.stamp: $(SYNTH_NETLIST)


.PHONY: FORCE kit synth equiv unit-tests derate-test model-test bench bench-fast early early-fast ci own-checks signoff clean

FORCE:

.DELETE_ON_ERROR:

kit: $(STAMPS)/kit.done

synth: $(SYNTH_NETLIST)

equiv: $(STAMPS)/equiv.pass

# Test the late cell derate at the slow corner
$(STAMPS)/derate.pass: $(STAMPS)/derate.stamp
	tclsh tests/derate_test.tcl $(SYNTH_NETLIST) $(KIT_DIR)
	touch $@

derate-test: $(STAMPS)/derate.pass

model-test:
	python3 -m pytest -q model

# Grade the kit first, because the sign-off corners read its copies
bench: $(STAMPS)/kit.done
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

early: $(LAST_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Check the 125 MHz grade's lock, design and benches, and its early sign-off
bench-fast: $(STAMPS)/kit.done
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff_fast_bench

early-fast: $(LAST_STAGE)
	signoff run $(FAST_CONFIG) --early $(EARLY_INPUT) --out build/signoff_fast_early

# Run the CI steps in order, stopping at the first failure
ci:
	$(MAKE) bench
	$(MAKE) bench-fast
	$(MAKE) model-test
	$(MAKE) xcheck
	$(MAKE) cdc-late
	$(MAKE) cdc-race
	$(MAKE) reset-random
	$(MAKE) bench-selftest
	$(MAKE) unit-tests
	$(MAKE) synth
	$(MAKE) derate-test
	$(MAKE) place
	$(MAKE) early
	$(MAKE) early-fast
	$(MAKE) equiv
	$(MAKE) floorplan-check
	$(MAKE) hold-bench-selftest

# Run the unit tests of the redesigned units against the released ones
unit-tests: taps-unit taps-unit-selftest slice-unit lane-unit lane-proof equiv-seq gram-unit test-mode dcd-unit dcd-equiv

# Rebuild to GDS, then run the project's own checks and the sign-off command
# Both run even when the other fails, so that one run shows every miss.
own-checks: layout-checks scan-flush unit-tests xcheck cdc-late cdc-race reset-random bench-selftest hold-bench-selftest derate-test views-check

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The layout is built once and signed off in both grades side by side, each into a
# log of its own that is printed when both have ended.
signoff:
	$(MAKE) $(LAYOUT_FINAL) views
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff_dpd_est_fast.log 2>&1 & fast=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff_dpd_est.log 2>&1 & base=$$!; \
	wait $$fast || status=1; \
	wait $$base || status=1; \
	cat build/signoff_dpd_est_fast.log build/signoff_dpd_est.log; \
	exit $$status

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(STAMPS) build/equiv build/derate_test build/layout build/signoff
