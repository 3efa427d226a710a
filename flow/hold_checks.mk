# Own checks of the hold layout

HOLD_LAYOUT_DIR ?= build/layout_hold
HOLD_RELEASED_DIR ?= build/layout
HOLD_VIEWS_DIR ?= build/views_hold
HOLD_DESIGN ?= build/hold/design.json
HOLD_PLAN ?= flow/hold_change.txt
HOLD_INPUTS = $(HOLD_DESIGN) $(HOLD_PLAN) $(addprefix $(HOLD_LAYOUT_DIR)/,final.odb final.def final.v final_pg.v final.gds) \
    $(addprefix $(HOLD_RELEASED_DIR)/,3_pdn.def 5_stitch.log 6_place.def)

# Run the release checks on the hold layout
# The change rewrites only the finished layout, so it has no stages of its own
# before it. The floorplan, the stitch log and the placed design without a clock
# tree stay those of the released layout. The final DEF stands for the placed and
# the routed design, which the change reconnected, and the final GDS for the
# finished stage. The start of the change stays the released database.
HOLD_LAYOUT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(HOLD_LAYOUT_DIR) VIEWS_DIR=$(HOLD_VIEWS_DIR) \
    CHECK_FLOORPLAN_DEF=$(HOLD_RELEASED_DIR)/3_pdn.def \
    CHECK_PLACED_DEF=$(HOLD_LAYOUT_DIR)/final.def \
    CHECK_ROUTED_DEF=$(HOLD_LAYOUT_DIR)/final.def \
    CHECK_NO_TREE_DEF=$(HOLD_RELEASED_DIR)/6_place.def \
    CHECK_FINISHED=$(HOLD_LAYOUT_DIR)/final.gds \
    CHECK_CHANGE_PLAN=$(HOLD_PLAN) \
    SCAN_STITCH_LOG=$(HOLD_RELEASED_DIR)/5_stitch.log \
    SCAN_DIR=build/scan_flush_hold \
    HOLD_START=$(HOLD_RELEASED_DIR)/10_finish.odb

# Run the RTL checks on the patched copy of the RTL
hold_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("$(1)") or []))' $(HOLD_DESIGN))
HOLD_RTL_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(call hold_design,files)" \
    RTL_INCLUDE="$(call hold_design,inc)" XCHECK_DIR=build/xcheck_hold

.PHONY: hold-own-checks hold-check-inputs hold-layout-checks hold-plan-selftest hold-scan-flush hold-rtl-checks \
    hold-views-check
.NOTPARALLEL: hold-own-checks

hold-own-checks: hold-check-inputs hold-layout-checks hold-plan-selftest hold-scan-flush hold-rtl-checks \
    hold-views-check hold-bench-selftest hold-equiv
	@echo "hold-own-checks: every own check passes on $(HOLD_LAYOUT_DIR) and the patched RTL"

# Refuse to start without the hold build
hold-check-inputs:
	@missing=0; \
	for file in $(HOLD_INPUTS); do \
	    [ -s $$file ] || { echo "hold-own-checks: $$file is missing, build the hold layout first"; missing=1; }; \
	done; \
	exit $$missing
	@echo "hold-own-checks: $(HOLD_LAYOUT_DIR)/final.def sha256 $$(sha256sum $(HOLD_LAYOUT_DIR)/final.def | cut -c 1-16)"

hold-layout-checks: hold-check-inputs
	$(HOLD_LAYOUT_MAKE) floorplan-check clock-tree-check tm2-check

# Check that a plan naming a spare cell that the layout leaves tied fails
HOLD_PLAN_BAD := $(HOLD_LAYOUT_DIR)/check_plan_unused
hold-plan-selftest: hold-check-inputs tests/cases/hold_change_unused_spare.sed
	sed -f tests/cases/hold_change_unused_spare.sed $(HOLD_PLAN) > $(HOLD_PLAN_BAD).txt
	[ "$$(diff $(HOLD_PLAN) $(HOLD_PLAN_BAD).txt | grep -c '^>')" -eq 1 ]
	@echo "hold-plan-selftest: change plan with one spare cell more, expected to fail"
	! $(LAYOUT_ENV) LAYOUT_DIR=$(HOLD_LAYOUT_DIR) CHECK_STAGE=placed CHECK_DEF=$(HOLD_LAYOUT_DIR)/final.def \
	    CHECK_CHANGE_PLAN=$(HOLD_PLAN_BAD).txt $(PNR) scripts/check_floorplan.tcl > $(HOLD_PLAN_BAD).log 2>&1
	grep -E "FAIL|passed" $(HOLD_PLAN_BAD).log
	grep -q "FAIL spares/used: .*spare_grid_5_nand2_1_1/Y on no net, the plan gives check_unused_spare" $(HOLD_PLAN_BAD).log
	@echo "hold-plan-selftest: the plan with an unused spare cell failed as it must"

hold-scan-flush: hold-check-inputs
	$(HOLD_LAYOUT_MAKE) scan-flush

hold-rtl-checks: hold-check-inputs
	$(if $(call hold_design,files),,$(error hold-rtl-checks: $(HOLD_DESIGN) names no RTL files))
	$(HOLD_RTL_MAKE) xcheck reset-random cdc-late cdc-race

# Check the hold views, then lists that offer a used spare cell as free and
# leave a used spare flop off the unscanned lines, each of which must fail
HOLD_VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py $(HOLD_VIEWS_DIR) --tech-lef $(KIT_DIR)/sg13g2_tech.lef
hold-views-check: hold-check-inputs tests/cases/spare_list_used.sed tests/cases/scan_list_unscanned_dropped.sed
	$(HOLD_LAYOUT_MAKE) views views-check
	grep "^# used " $(HOLD_VIEWS_DIR)/dpd_est_spares.txt | cut -c 1-160
	grep "^unscanned " $(HOLD_VIEWS_DIR)/dpd_est_scan.txt
	sed -f tests/cases/spare_list_used.sed $(HOLD_VIEWS_DIR)/dpd_est_spares.txt > $(HOLD_VIEWS_DIR)/check_spare_used.txt
	[ "$$(diff $(HOLD_VIEWS_DIR)/dpd_est_spares.txt $(HOLD_VIEWS_DIR)/check_spare_used.txt | grep -c '^>')" -eq 1 ]
	@echo "hold-views-check: spare list that offers the used flag flop as free, expected to fail"
	! $(HOLD_VIEWS_CHECK) --spares $(HOLD_VIEWS_DIR)/check_spare_used.txt > $(HOLD_VIEWS_DIR)/check_spare_used.log 2>&1
	grep "FAIL" $(HOLD_VIEWS_DIR)/check_spare_used.log
	grep -q "FAIL spares/free: spare_ahb_0_dfrbpq_1_1 is offered as free" $(HOLD_VIEWS_DIR)/check_spare_used.log
	sed -f tests/cases/scan_list_unscanned_dropped.sed $(HOLD_VIEWS_DIR)/dpd_est_scan.txt \
	    > $(HOLD_VIEWS_DIR)/check_scan_unscanned.txt
	[ "$$(diff $(HOLD_VIEWS_DIR)/dpd_est_scan.txt $(HOLD_VIEWS_DIR)/check_scan_unscanned.txt | grep -c '^<')" -eq 1 ]
	@echo "hold-views-check: chain list without the flag flop's unscanned line, expected to fail"
	! $(HOLD_VIEWS_CHECK) --scan $(HOLD_VIEWS_DIR)/check_scan_unscanned.txt > $(HOLD_VIEWS_DIR)/check_scan_unscanned.log 2>&1
	grep "FAIL" $(HOLD_VIEWS_DIR)/check_scan_unscanned.log
	grep -q "FAIL spares/unscanned: spare_ahb_0_dfrbpq_1_1 " $(HOLD_VIEWS_DIR)/check_scan_unscanned.log
	@echo "hold-views-check: the hold views pass, and both wrong lists fail as they must"
