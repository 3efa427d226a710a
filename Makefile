# dpd_est build

SHELL := /bin/bash
.DEFAULT_GOAL := synth

THREADS ?= 4
LANES ?= 1

# Choose the part: the released dpd_est, or the four-memory derivative with
# VARIANT=m4, which builds in a folder of its own and shares the graded kit
VARIANT ?=
ifeq ($(VARIANT),m4)
DESIGN_JSON := design_m4.json
BUILD_DIR := build/m4
SIGNOFF_CONFIG := signoff/dpd_est_m4.toml
FUNC_SDC := constraints/dpd_est_m4_func.sdc
SDC_FILES := $(addprefix constraints/,dpd_est_common.sdc dpd_est_func.sdc dpd_est_func_125.sdc \
    dpd_est_m4_func.sdc dpd_est_shift.sdc)
SRAM_MASTER := RM_IHPSG13_1P_1024x32_c2_bm_bist
LAYOUT_CONFIG := dpd_est_m4
else ifeq ($(VARIANT),)
DESIGN_JSON := design.json
BUILD_DIR := build
SIGNOFF_CONFIG := signoff/dpd_est.toml
FAST_CONFIG := signoff/dpd_est_fast.toml
FUNC_SDC := constraints/dpd_est_func_125.sdc
SDC_FILES := $(filter-out constraints/dpd_est_m4_%,$(sort $(wildcard constraints/*.sdc)))
SRAM_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
LAYOUT_CONFIG := dpd_est
else
$(error VARIANT is empty for dpd_est or m4 for dpd_est_m4, not '$(VARIANT)')
endif

# Read the design sources from the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) names no RTL files)
endif

# Name the build folders and inputs
# The graded kit and its stamps sit in build/ for both parts.
KIT_DIR := build/kit
KIT_STAMPS := build/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dpd_est.v
STAMPS := $(BUILD_DIR)/stamps
LAYOUT_DIR := $(BUILD_DIR)/layout
VIEWS_DIR := $(BUILD_DIR)/views
KIT_SOURCES := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist, \
        sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib \
        sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib \
        sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib) \
    sg13g2_stdcell/lef/sg13g2_tech.lef)

# Include the layout stages
-include flow/layout.mk

# Choose the last stage that CI runs, with its netlist and layout
LAST_STAGE ?= $(if $(wildcard flow/layout.mk),place,synth)
EQ_NETLIST ?= $(if $(wildcard flow/layout.mk),$(LAYOUT_DIR)/6_place.v,$(SYNTH_NETLIST))
EARLY_INPUT ?= $(if $(wildcard flow/layout.mk),$(LAYOUT_DIR)/6_place.def,$(SYNTH_NETLIST))
LAYOUT_FINAL ?= eco

include tools/tools.mk
include tools/xcheck.mk
include tools/taps_unit.mk
include tools/slice_unit.mk
include tools/lane.mk
include tools/lane_proof.mk
include tools/store_m4_proof.mk
include tools/equiv_seq.mk
include tools/gram_unit.mk
include tools/test_mode.mk
include tools/dcd.mk
include tools/hold_bench.mk
include tools/store_m4_unit.mk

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
$(or $(4),$(STAMPS))/$(1).stamp: FORCE
	@mkdir -p $(or $(4),$(STAMPS))
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new || { rm -f $$@.new; echo "stamp: an input of $(1) is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call content_stamp,kit,scripts/grade.tcl $(KIT_SOURCES),grade,$(KIT_STAMPS)))
$(eval $(call content_stamp,synth,$(RTL_FILES) $(DESIGN_JSON) $(SDC_FILES) tools/synth.tcl $(KIT_STAMPS)/kit.stamp,LANES=$(LANES) RTL_INCLUDE=$(RTL_INCLUDE)))
$(eval $(call content_stamp,equiv,$(EQ_NETLIST) $(RTL_FILES) $(EQ_SCRIPTS) $(STAMPS)/synth.stamp,LANES=$(LANES)))
$(eval $(call content_stamp,derate,$(SYNTH_NETLIST) $(SDC_FILES) tests/derate_probe.tcl tests/derate_test.tcl $(KIT_STAMPS)/kit.stamp,derate))

# Make the graded kit copies
$(KIT_STAMPS)/kit.done: $(KIT_STAMPS)/kit.stamp
	tclsh scripts/grade.tcl $(KIT_DIR)
	touch $@

$(STAMPS)/synth.stamp: $(KIT_STAMPS)/kit.done
$(STAMPS)/equiv.stamp: $(LAST_STAGE) $(SYNTH_NETLIST)
$(STAMPS)/derate.stamp: $(SYNTH_NETLIST)


.PHONY: FORCE kit synth equiv unit-tests derate-test model-test bench bench-fast early early-fast ci own-checks signoff clean

FORCE:

.DELETE_ON_ERROR:

kit: $(KIT_STAMPS)/kit.done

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
bench: $(KIT_STAMPS)/kit.done
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

early: $(LAST_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Check the 125 MHz grade's lock, design and benches, and its early sign-off
bench-fast: $(KIT_STAMPS)/kit.done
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
# The derivative adds its sample store beside the store of release 2.0.
unit-tests: taps-unit taps-unit-selftest slice-unit lane-unit lane-proof equiv-seq gram-unit test-mode dcd-unit dcd-equiv \
    $(if $(filter m4,$(VARIANT)),store-m4-unit)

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
