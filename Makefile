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
include tools/lane_reset_proof.mk
include tools/store_m4_proof.mk
include tools/equiv_seq.mk
include tools/gram_unit.mk
include tools/test_mode.mk
include tools/dcd.mk
include tools/hold_bench.mk
include tools/store_m4_unit.mk
include tools/equiv_selftest.mk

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
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD_DIR)/signoff_early

# Check the 125 MHz grade's lock, design and benches, and its early sign-off
bench-fast: $(KIT_STAMPS)/kit.done
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff_fast_bench

early-fast: $(LAST_STAGE)
	signoff run $(FAST_CONFIG) --early $(EARLY_INPUT) --out build/signoff_fast_early

# Check the derivative's lock, design and bench, and its early sign-off
M4_DIR := build/m4
M4_CONFIG := signoff/dpd_est_m4.toml

bench-m4: $(KIT_STAMPS)/kit.done
	signoff run $(M4_CONFIG) --only lock,design,bench -j $(THREADS) --out $(M4_DIR)/signoff_bench

early-m4: $(M4_DIR)/layout/6_place.def
	signoff run $(M4_CONFIG) --early $< --out $(M4_DIR)/signoff_early

# Make the derivative's targets beside release 2.0's
# Every make that reads the graded kit rewrites its stamp, and two makes that do so
# at once can remove each other's new stamp. The derivative's makes therefore take
# the kit as it stands, and the kit is made before both parts start.
M4_MAKE = $(MAKE) VARIANT=m4 -o $(KIT_STAMPS)/kit.stamp

# Run make on the targets $(2) into the log $(3), and report the result and time as $(1)
define timed_make
step_start=$$(date +%s); \
if $(MAKE) $(2) >> $(3) 2>&1; then result=passed; else result=FAILED; fi; \
echo "$(1) $$result in $$(( $$(date +%s) - step_start )) s" | tee -a $(3); \
[ $$result = passed ]
endef

# Run the CI chain $(1) with the make arguments $(2) into the log $(3), stopping at the first failure
define ci_chain
( mkdir -p $(dir $(3)); : > $(3); chain_start=$$(date +%s); \
  for step in $(4); do \
      $(call timed_make,ci $(1): $$step,$(2) $$step,$(3)) || { \
          echo "ci $(1): chain FAILED at $$step after $$(( $$(date +%s) - chain_start )) s" | tee -a $(3); exit 1; }; \
  done; \
  echo "ci $(1): chain passed in $$(( $$(date +%s) - chain_start )) s" | tee -a $(3) )
endef

# Run the CI chains side by side
# Release 2.0's bench with its coverage and mutant checks is the longest step, so it
# runs in a chain of its own with half the threads, followed by the crossing runs.
# The rest of 2.0's steps and the derivative's chain share the other half, and 2.0's
# random-start reset runs follow the derivative's chain, which is the shortest. Each
# chain stops at its own first failure, and every log is printed when all have ended.
CI_BENCH_STEPS := bench bench-fast cdc-late cdc-race
CI_STEPS := model-test signoff-steps-selftest xcheck bench-selftest unit-tests synth derate-test place early early-fast equiv \
    floorplan-check hold-bench-selftest
CI_M4_STEPS := bench-m4 synth place early-m4 equiv equiv-selftest floorplan-check
CI_LATE_STEPS := reset-random
CI_BENCH_THREADS := $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))
CI_M4_THREADS := $(shell echo $$(( $(THREADS) / 4 > 1 ? $(THREADS) / 4 : 1 )))
CI_THREADS := $(shell echo $$(( $(THREADS) - $(CI_BENCH_THREADS) - $(CI_M4_THREADS) > 1 ? \
    $(THREADS) - $(CI_BENCH_THREADS) - $(CI_M4_THREADS) : 1 )))
CI_BENCH_LOG := build/ci_bench.log
CI_LOG := build/ci.log
CI_M4_LOG := $(M4_DIR)/ci.log
CI_LATE_LOG := build/ci_late.log

ci:
	$(if $(VARIANT),$(error ci: run it without VARIANT, it runs both parts))
	@echo "ci: 2.0 bench at $(CI_BENCH_THREADS) threads into $(CI_BENCH_LOG), 2.0 at $(CI_THREADS) into $(CI_LOG)," \
	    "dpd_est_m4 and then 2.0's reset runs at $(CI_M4_THREADS) into $(CI_M4_LOG) and $(CI_LATE_LOG)"
	@start=$$(date +%s); \
	$(MAKE) kit || exit 1; \
	kit_time="ci: kit made in $$(( $$(date +%s) - start )) s"; \
	echo "$$kit_time"; \
	$(call ci_chain,2.0 bench,-o $(KIT_STAMPS)/kit.stamp THREADS=$(CI_BENCH_THREADS),$(CI_BENCH_LOG),$(CI_BENCH_STEPS)) & bench=$$!; \
	$(call ci_chain,2.0,-o $(KIT_STAMPS)/kit.stamp THREADS=$(CI_THREADS),$(CI_LOG),$(CI_STEPS)) & release=$$!; \
	( late=0; \
	  $(call ci_chain,m4,VARIANT=m4 -o $(KIT_STAMPS)/kit.stamp THREADS=$(CI_M4_THREADS),$(CI_M4_LOG),$(CI_M4_STEPS)) || late=1; \
	  $(call ci_chain,2.0 late,-o $(KIT_STAMPS)/kit.stamp THREADS=$(CI_M4_THREADS),$(CI_LATE_LOG),$(CI_LATE_STEPS)) || late=1; \
	  exit $$late ) & derivative=$$!; \
	status=0; \
	wait $$bench || status=1; \
	wait $$release || status=1; \
	wait $$derivative || status=1; \
	cat $(CI_BENCH_LOG) $(CI_LOG) $(CI_M4_LOG) $(CI_LATE_LOG); \
	echo "ci: step times"; \
	echo "$$kit_time"; \
	grep -h "^ci [.0-9a-z m]*: " $(CI_BENCH_LOG) $(CI_LOG) $(CI_M4_LOG) $(CI_LATE_LOG); \
	echo "ci: $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Run the unit tests of the redesigned units against the released ones
unit-tests: taps-unit taps-unit-selftest slice-unit lane-unit lane-proof lane-proof-reset equiv-seq gram-unit test-mode dcd-unit dcd-equiv

# Rebuild to GDS, then run the project's own checks and the sign-off command
# Both run even when the other fails, so that one run shows every miss.
own-checks: layout-checks scan-flush unit-tests xcheck cdc-late cdc-race reset-random bench-selftest hold-bench-selftest derate-test views-check \
    signoff-steps-selftest

# Own checks of the derivative, run on its finished layout and views
# The store's unit test, its run of the locked bench on the repeat-read store, its
# SRAM pin check and its proof concern the derivative alone, so they run here.
OWN_CHECKS_M4 := layout-checks scan-flush xcheck cdc-late cdc-race reset-random bench-selftest test-mode \
    hold-bench-selftest derate-test views-check equiv-selftest store-m4-unit store-m4-repeat-read store-m4-pins \
    store-m4-proof

.PHONY: own-checks-m4 bench-m4 early-m4 release-2.0-check
own-checks-m4:
	$(M4_MAKE) -k $(OWN_CHECKS_M4)

# Released final DEFs
# Release 2.0's digest is the one of run R26 and the derivative's the one of release
# 3.0's run R28. A rebuild of either part must give its digest exactly.
ifeq ($(VARIANT),m4)
RELEASE_PART := the derivative's release 3.0 layout of run R28
RELEASE_DEF_SHA256 := 4657899573ec43d3c28390c90f37d1742bdc357c11964e8f3a041aca858cc05d
else
RELEASE_PART := the release 2.0 layout of run R26
RELEASE_DEF_SHA256 := 94511a8ab45ffb9c63b33bda810da50e22add8f0c5346c491c2b2371a2e80fba
endif
RELEASE_DEF := $(LAYOUT_DIR)/final.def
RELEASE_CHECK_DIR := $(BUILD_DIR)/release_check

.PHONY: release-check release-check-selftest

# Compare the digest of the DEF $(1) with the release's
define release_digest
test -s $(1) || { echo "release-check: $(1) is missing"; exit 1; }; \
digest=$$(sha256sum $(1) | cut -d ' ' -f 1); \
echo "release-check: $(1) has sha256 $$digest"; \
[ "$$digest" = "$(RELEASE_DEF_SHA256)" ]
endef

# Check that a copy with one filler cell mirrored fails the comparison
release-check-selftest: tests/cases/release_def_mirrored.sed
	@mkdir -p $(RELEASE_CHECK_DIR)
	sed -f $< $(RELEASE_DEF) > $(RELEASE_CHECK_DIR)/mirrored.def
	[ "$$(diff $(RELEASE_DEF) $(RELEASE_CHECK_DIR)/mirrored.def | grep -c '^>')" -eq 1 ]
	@echo "release-check: DEF with one filler cell mirrored, expected to fail"
	@if ( $(call release_digest,$(RELEASE_CHECK_DIR)/mirrored.def) ); then \
	    echo "release-check: the changed DEF passed"; exit 1; \
	fi
	@echo "release-check: the changed DEF failed as it must"

release-check: release-check-selftest
	@$(call release_digest,$(RELEASE_DEF))
	@echo "release-check: $(RELEASE_DEF) is $(RELEASE_PART)"

# Keep the earlier name of release 2.0's check
release-2.0-check:
	$(if $(VARIANT),$(error release-2.0-check: run it without VARIANT, on release 2.0))
	$(MAKE) release-check

# Build, check and sign off release 2.0 and the derivative
# The steps run side by side while the peaks measured for them fit the memory budget,
# by default 80% of the machine's memory. SIGNOFF_MEMORY_GB sets another budget and
# SIGNOFF_SERIAL=1 runs one step at a time. With SIGNOFF_FLAGS=--record the three
# sign-offs run one after another, so that only one writes runs/signoff.csv at a time.
# Each step's time and peak memory go to build/signoff_steps/memory.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_MEMORY_GB ?=
SIGNOFF_SERIAL ?=
SIGNOFF_STEPS ?= scripts/signoff_steps.txt
SIGNOFF_STEPS_DIR := build/signoff_steps

signoff:
	$(if $(VARIANT),$(error signoff: run it without VARIANT, it signs off both parts))
	$(MAKE) kit
	@rm -rf $(SIGNOFF_STEPS_DIR); mkdir -p $(SIGNOFF_STEPS_DIR)
	MAKE='$(MAKE)' THREADS=$(THREADS) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' python3 scripts/run_steps.py \
	    $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_DIR)/memory.csv \
	    $(if $(SIGNOFF_MEMORY_GB),--budget-gb $(SIGNOFF_MEMORY_GB)) $(if $(SIGNOFF_SERIAL),--serial) \
	    $(if $(filter --record,$(SIGNOFF_FLAGS)),--record); \
	status=$$?; \
	for log in $(SIGNOFF_STEPS_DIR)/signoff*.log; do echo "signoff: $$log"; cat $$log; done; \
	cat $(SIGNOFF_STEPS_DIR)/memory.csv; \
	exit $$status

# Check that the scheduler fails sign-offs without a pass and skips what needs a failed step
SIGNOFF_STEPS_SELFTEST := build/signoff_steps_selftest

.PHONY: signoff-steps-selftest
signoff-steps-selftest: tests/cases/signoff_steps_broken.txt
	@rm -rf $(SIGNOFF_STEPS_SELFTEST); mkdir -p $(SIGNOFF_STEPS_SELFTEST)
	@echo "signoff-steps-selftest: a killed, a silent and an open sign-off and a failed build, expected to fail"
	! python3 scripts/run_steps.py $< $(SIGNOFF_STEPS_SELFTEST)/memory.csv --record > $(SIGNOFF_STEPS_SELFTEST)/run.log 2>&1
	grep "^run_steps: killed FAILED in [0-9]* s (exit 137, " $(SIGNOFF_STEPS_SELFTEST)/run.log
	grep "^run_steps: silent FAILED in [0-9]* s (exit 0, last line: PASS  lock)" $(SIGNOFF_STEPS_SELFTEST)/run.log
	grep "^run_steps: open FAILED in [0-9]* s (exit 0, last line: SIGNOFF OPEN" $(SIGNOFF_STEPS_SELFTEST)/run.log
	grep "^run_steps: after_built not run" $(SIGNOFF_STEPS_SELFTEST)/run.log
	grep "^run_steps: passed passed in " $(SIGNOFF_STEPS_SELFTEST)/run.log
	grep "^run_steps: 1 of 6 steps passed" $(SIGNOFF_STEPS_SELFTEST)/run.log
	@echo "signoff-steps-selftest: each failed as it must"

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(STAMPS) build/equiv build/derate_test build/layout build/signoff build/m4
