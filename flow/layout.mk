# Layout stages

LAYOUT_DIR ?= build/layout
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad
PYTHON_EXE ?= python3
LAYOUT_STAGES := 1_floorplan 2_scan 3_pdn 4_gplace 5_stitch 6_place 7_cts 8_grt 9_route 10_finish
LAYOUT_CONFIG ?= dpd_est
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
    KIT_DIR=$(KIT_DIR) FLOW_HOOKS=$(FLOW_HOOKS) LAYOUT_CONFIG=$(LAYOUT_CONFIG)

# Settings of the part
# The derivative's settings file changes only what differs from the released
# part. Both parts place their pins from one plan, each along its own edges.
ifeq ($(LAYOUT_CONFIG),dpd_est_m4)
LAYOUT_SETTINGS := flow/settings.tcl flow/settings_m4.tcl
else
LAYOUT_SETTINGS := flow/settings.tcl
endif
PIN_PLAN := flow/pin_plan.txt

LAST_STAGE := place
EQ_NETLIST := $(LAYOUT_DIR)/6_place.v
EARLY_INPUT := $(LAYOUT_DIR)/6_place.def

# Stamp each step's inputs by content
# A step reruns when the content of an input changes, or the value of a setting
# that its last run read, and not on a file date. The stamp is written only when
# that content changes. A step that sources the settings records what it reads in
# its .reads file, and after the run its stamp takes that record but keeps its
# date, so that the new record alone does not rerun the step.
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    sg13g2_sram/gds/$(SRAM_MASTER).gds)
write_stamp = { echo '$(3)' && sha256sum $(2) && $(LAYOUT_ENV) tclsh scripts/setting_values.tcl $(LAYOUT_STAMPS)/$(1).reads; } \
    > $(4) || { rm -f $(4); echo "stamp: cannot stamp $(1), an input is missing or unreadable"; exit 1; }
keep_reads = $(call write_stamp,$(1),$(2),$(3),$(LAYOUT_STAMPS)/$(1).stamp.new); \
    touch -r $(LAYOUT_STAMPS)/$(1).stamp $(LAYOUT_STAMPS)/$(1).stamp.new; \
    mv $(LAYOUT_STAMPS)/$(1).stamp.new $(LAYOUT_STAMPS)/$(1).stamp
reads_env = LAYOUT_READS=$(LAYOUT_STAMPS)/$(1).reads

# Stamp of the step $(1) over the files $(2) and the command text $(3)
define step_stamp
$(LAYOUT_STAMPS)/$(1).stamp: FORCE $(2)
	@mkdir -p $(LAYOUT_STAMPS)
	@$$(call write_stamp,$(1),$(2),$(3),$$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# One stage: its script reads the previous checkpoint and writes its own
LAYOUT_COMMAND = $(LAYOUT_ENV)
STAGE_INPUTS = flow/$(1).tcl $(wildcard $(FLOW_HOOKS)/$(1)*.tcl) $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl

define layout_stage
$(call step_stamp,$(1),$(2) $(STAGE_INPUTS),$(LAYOUT_COMMAND))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1).stamp
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(call reads_env,$(1)) $$(LAYOUT_ENV) $$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }; \
	grep -E "^[a-z_]+: " $(LAYOUT_DIR)/$(1).log | grep -v "^read \|^wrote "; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@$$(call keep_reads,$(1),$(2) $(STAGE_INPUTS),$(LAYOUT_COMMAND))
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST) $(KIT_STAMPS)/kit.done $(PIN_PLAN)))
$(eval $(call layout_stage,2_scan,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_gplace,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_stitch,$(LAYOUT_DIR)/4_gplace.odb))
$(eval $(call layout_stage,6_place,$(LAYOUT_DIR)/5_stitch.odb flow/fanout_trees.tcl))
$(eval $(call layout_stage,7_cts,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_grt,$(LAYOUT_DIR)/7_cts.odb flow/fanout_trees.tcl))
$(eval $(call layout_stage,9_route,$(LAYOUT_DIR)/8_grt.odb))
$(eval $(call layout_stage,10_finish,$(LAYOUT_DIR)/9_route.odb scripts/gds_merge.py $(KIT_GDS)))
$(eval $(call layout_stage,11_eco,$(LAYOUT_DIR)/10_finish.odb $(LAYOUT_DIR)/9_route_slow.spef scripts/gds_merge.py $(KIT_GDS)))

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .def,$(LAYOUT_STAGES) 11_eco)): $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/6_place.v: $(LAYOUT_DIR)/6_place.odb ;

# Extract the routed design as sign-off does, then time it one corner a session
# The router's own extraction read about 8% more capacitance than sign-off's
# nominal, and its timer counts a port budget's reference clock late at one end
# of a path and early at the other, so the routed figures come from OpenROAD.
# The ECO reads the routed slow parasitics.
ROUTE_CORNERS := slow fast

EXTRACT_INPUTS = $(LAYOUT_DIR)/$(1).def flow/12_extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules

define routed_timing
$(call step_stamp,$(1)_extract,$(EXTRACT_INPUTS),$(LAYOUT_COMMAND))
$(LAYOUT_DIR)/$(1)_nominal.spef: $(LAYOUT_STAMPS)/$(1)_extract.stamp
	@echo "layout: extract $(1)"
	@$$(call reads_env,$(1)_extract) $$(LAYOUT_ENV) EXTRACT_DEF=$(LAYOUT_DIR)/$(1).def EXTRACT_SPEF=$$@ \
	    $$(OPENROAD) -no_init -no_splash -exit flow/12_extract.tcl > $(LAYOUT_DIR)/$(1)_extract.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1)_extract.log; echo "layout: extraction of $(1) failed"; exit 1; }
	@test -s $$@ || { echo "layout: extraction of $(1) wrote no $$@"; exit 1; }
	@$$(call keep_reads,$(1)_extract,$(EXTRACT_INPUTS),$(LAYOUT_COMMAND))
$(call step_stamp,$(1)_scale,$(LAYOUT_DIR)/$(1)_nominal.spef scripts/scale_spef.py)
$(LAYOUT_DIR)/$(1)_slow.spef: $(LAYOUT_STAMPS)/$(1)_scale.stamp
	$$(PYTHON_EXE) scripts/scale_spef.py $(LAYOUT_DIR)/$(1)_nominal.spef $$@ --cap 1.12 --note "nominal extraction, capacitance x1.12 for max RC"
$(LAYOUT_DIR)/$(1)_fast.spef: $(LAYOUT_STAMPS)/$(1)_scale.stamp
	$$(PYTHON_EXE) scripts/scale_spef.py $(LAYOUT_DIR)/$(1)_nominal.spef $$@ --cap 0.88 --note "nominal extraction, capacitance x0.88 for min RC"
endef

TIMING_INPUTS = $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1)_$(2).spef flow/9_timing.tcl $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl
TIMING_COMMAND = $(LAYOUT_COMMAND) TIMING_STAGE=$(1) TIMING_CORNER=$(2)

define routed_corner
$(call step_stamp,$(1)_timing_$(2),$(TIMING_INPUTS),$(TIMING_COMMAND))
$(LAYOUT_DIR)/$(1)_$(2).slacks: $(LAYOUT_STAMPS)/$(1)_timing_$(2).stamp
	@echo "layout: $(1) timing at $(2)"
	@$$(call reads_env,$(1)_timing_$(2)) $$(LAYOUT_ENV) TIMING_STAGE=$(1) TIMING_CORNER=$(2) \
	    $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) \
	    flow/9_timing.tcl > $(LAYOUT_DIR)/$(1)_timing_$(2).log 2>&1; status=$$$$?; \
	    grep -E "^(route|eco): " $(LAYOUT_DIR)/$(1)_timing_$(2).log; \
	    test $$$$status -eq 0 -a -s $$@ || { tail -20 $(LAYOUT_DIR)/$(1)_timing_$(2).log; echo "layout: $(1) timing at $(2) failed"; exit 1; }
	@$$(call keep_reads,$(1)_timing_$(2),$(TIMING_INPUTS),$(TIMING_COMMAND))
endef

$(foreach stage,9_route 11_eco,$(eval $(call routed_timing,$(stage))) \
    $(foreach corner,$(ROUTE_CORNERS),$(eval $(call routed_corner,$(stage),$(corner)))))
ROUTE_SLACKS := $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_DIR)/9_route_$(corner).slacks)
ECO_SLACKS := $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_DIR)/11_eco_$(corner).slacks)

.PHONY: floorplan scan pdn gplace stitch place cts grt route finish eco floorplan-check layout-picture \
    clock-tree-check tm2-check ir-sources layout-checks

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
gplace: $(LAYOUT_DIR)/4_gplace.odb
stitch: $(LAYOUT_DIR)/5_stitch.odb
place: $(LAYOUT_DIR)/6_place.odb
cts: $(LAYOUT_DIR)/7_cts.odb
grt: $(LAYOUT_DIR)/8_grt.odb
route: $(LAYOUT_DIR)/9_route.odb $(ROUTE_SLACKS)
finish: $(LAYOUT_DIR)/10_finish.odb $(ROUTE_SLACKS)
eco: $(LAYOUT_DIR)/11_eco.odb $(ECO_SLACKS)

# Stage files that the checks read
# A layout made from a released one by a metal-only change has no stages of its
# own before the change. Its checks point these at the released stages that it
# keeps, and at its change plan.
CHECK_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/3_pdn.def
CHECK_PLACED_DEF ?= $(LAYOUT_DIR)/6_place.def
CHECK_ROUTED_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_NO_TREE_DEF ?= $(LAYOUT_DIR)/6_place.def
CHECK_FINISHED ?= $(LAYOUT_DIR)/11_eco.odb
CHECK_CHANGE_PLAN ?=

# Wrong inputs and views of each part
# The derivative's wrong inputs differ from the released part's where they name
# its SRAM, outline or constraints. It has the 125 MHz grade alone, so its
# hand-off constraints hold one functional file, which carries the two-cycle
# SRAM reads. Every functional hand-off file holds the whole constraints of its
# own grade, and GRADE_SDC is the one of 125 MHz.
ifeq ($(LAYOUT_CONFIG),dpd_est_m4)
CASE_SUFFIX := _m4
PART_CASES := $(addprefix tests/cases/,floorplan_bad_layout_m4.sed floorplan_bank_off_edge_m4.sed \
    floorplan_bank_lost_m4.sed floorplan_narrow_gateway_m4.tcl views_bad_multicycle_m4.sed \
    views_bad_pin_edge_m4.sed views_bad_obs_hole_m4.sed)
VIEW_MODES := func shift
GRADE_MODE := func
GRADE_SDC := dpd_est_m4_func
HANDOFF_SDC := dpd_est_common dpd_est_m4_func dpd_est_shift
HANDOFF_SDC_ARGS := $(HANDOFF_SDC)
BAD_SDC_FILE := dpd_est_shift.sdc
VIEWS_PART := --part dpd_est_m4
else
CASE_SUFFIX :=
PART_CASES :=
VIEW_MODES := func func_125 shift
GRADE_MODE := func_125
GRADE_SDC := dpd_est_func_125
HANDOFF_SDC := dpd_est_common dpd_est_func dpd_est_func_125 dpd_est_shift
HANDOFF_SDC_ARGS :=
BAD_SDC_FILE := dpd_est_func.sdc
VIEWS_PART :=
endif

# Floorplan and scan targets
# The check runs on the grid stage and on the placed design, then on wrong
# inputs, each of which it must fail with the expected items.
CHECK_LOG = $(LAYOUT_DIR)/check_floorplan
floorplan-check: $(CHECK_FLOORPLAN_DEF) $(CHECK_PLACED_DEF) tests/cases/pin_plan_swapped.sed \
    tests/cases/floorplan_handshake_apart.sed $(CHECK_CHANGE_PLAN) $(PART_CASES)
	$(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).floorplan.log 2>&1; status=$$?; \
	    grep "^check_floorplan: " $(CHECK_LOG).floorplan.log | grep -v ": pass "; exit $$status
	$(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_CHANGE_PLAN=$(CHECK_CHANGE_PLAN) \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).placed.log 2>&1; status=$$?; \
	    grep "^check_floorplan: " $(CHECK_LOG).placed.log | grep -v ": pass "; exit $$status
	sed -f tests/cases/floorplan_bad_layout$(CASE_SUFFIX).sed $(CHECK_PLACED_DEF) > $(LAYOUT_DIR)/check_bad_layout.def
	! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/check_bad_layout.def CHECK_CHANGE_PLAN=$(CHECK_CHANGE_PLAN) \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bad_layout.log 2>&1
	grep -E "FAIL macros/fb_[0-3]|FAIL scan/chain_[0-5]|FAIL spares/|pending$$" $(CHECK_LOG).bad_layout.log
	grep -q "FAIL macros/fb_0" $(CHECK_LOG).bad_layout.log
	grep -q "FAIL scan/chain_" $(CHECK_LOG).bad_layout.log
	grep -q "FAIL spares/fixed: 1 " $(CHECK_LOG).bad_layout.log
	grep -q "FAIL spares/tied: 1 " $(CHECK_LOG).bad_layout.log
	! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_CHANGE_PLAN=$(CHECK_CHANGE_PLAN) \
	    CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bad_settings.log 2>&1
	grep -E "FAIL settings/|pending$$" $(CHECK_LOG).bad_settings.log
	grep -q "FAIL settings/signal_layers" $(CHECK_LOG).bad_settings.log
	grep -q "FAIL settings/halo" $(CHECK_LOG).bad_settings.log
	sed -f tests/cases/pin_plan_swapped.sed flow/pin_plan.txt > $(LAYOUT_DIR)/check_pin_plan_swapped.txt
	! $(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	    CHECK_PIN_PLAN=$(LAYOUT_DIR)/check_pin_plan_swapped.txt \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).pin_order.log 2>&1
	grep -E "FAIL|pending$$" $(CHECK_LOG).pin_order.log
	grep -q "FAIL pins/order: 1 edges .*east has m_tap_tready where the plan has m_tap_tvalid" $(CHECK_LOG).pin_order.log
	sed -f tests/cases/floorplan_handshake_apart.sed $(CHECK_FLOORPLAN_DEF) > $(LAYOUT_DIR)/check_handshake_apart.def
	! $(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/check_handshake_apart.def \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).handshake_apart.log 2>&1
	grep -E "pins/handshake|pending$$" $(CHECK_LOG).handshake_apart.log
	grep -q "FAIL pins/handshake" $(CHECK_LOG).handshake_apart.log
	sed -f tests/cases/floorplan_wide_core.sed $(CHECK_FLOORPLAN_DEF) > $(LAYOUT_DIR)/check_wide_core.def
	! $(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/check_wide_core.def \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).wide_core.log 2>&1
	grep -E "utilization/start|outline/aspect|pending$$" $(CHECK_LOG).wide_core.log
	grep -q "FAIL utilization/start" $(CHECK_LOG).wide_core.log
	$(if $(CASE_SUFFIX),$(floorplan_part_cases))
	@echo "floorplan-check: placed design passes, and the wrong inputs fail as expected"

# Wrong inputs of the derivative alone
# The wrong layout must also fail the spare count. A bank moved off its core edge,
# a bank removed and a gateway under 120 um must each fail their own item.
define floorplan_part_cases
grep -q "FAIL spares/count: 383 spare cells, plan 384 in 32 clusters" $(CHECK_LOG).bad_layout.log
sed -f tests/cases/floorplan_bank_off_edge_m4.sed $(CHECK_PLACED_DEF) > $(LAYOUT_DIR)/check_bank_off_edge.def
! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/check_bank_off_edge.def CHECK_CHANGE_PLAN=$(CHECK_CHANGE_PLAN) \
    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bank_off_edge.log 2>&1
grep -E "FAIL macros/|pending$$" $(CHECK_LOG).bank_off_edge.log
grep -q "FAIL macros/fb_1: MX at (466.72, 61.34), 50.00 um off the south core edge" $(CHECK_LOG).bank_off_edge.log
sed -f tests/cases/floorplan_bank_lost_m4.sed $(CHECK_PLACED_DEF) > $(LAYOUT_DIR)/check_bank_lost.def
! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/check_bank_lost.def CHECK_CHANGE_PLAN=$(CHECK_CHANGE_PLAN) \
    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bank_lost.log 2>&1
grep -E "FAIL macros/|pending$$" $(CHECK_LOG).bank_lost.log
grep -q "FAIL macros/count: 3 banks of 3 macros" $(CHECK_LOG).bank_lost.log
! $(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
    CHECK_SETTINGS=tests/cases/floorplan_narrow_gateway_m4.tcl \
    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).narrow_gateway.log 2>&1
grep -E "gateway|pending$$" $(CHECK_LOG).narrow_gateway.log
grep -q "FAIL macros/gateway: 903.36 to 1003.36 um, 100.00 um east of the feedback pair" $(CHECK_LOG).narrow_gateway.log
endef

# Write the pin plan from a floorplan DEF
# flow/pin_plan.txt was written so from the release 1.1 floorplan, which make
# floorplan builds at commit 44fb9a3. Release 2.0 then moved the two lines of
# s_fb_tvalid and s_fb_tready to the top of the feedback range (design review
# DR-26), so a plan written again must carry that move.
PLAN_SOURCE ?= $(PLAN_DEF)
.PHONY: pin-plan
pin-plan:
	@test -n "$(PLAN_DEF)" || { echo "pin-plan: give PLAN_DEF, a floorplan DEF"; exit 1; }
	$(LAYOUT_ENV) PLAN_DEF=$(PLAN_DEF) PLAN_SOURCE="$(PLAN_SOURCE)" $(PNR) scripts/pin_plan.tcl \
	    2>&1 | grep "^pin_plan: "

# Picture of the placed design
# The documents show this file, which the placed stage of the released layout
# draws again byte for byte.
ifeq ($(LAYOUT_CONFIG),dpd_est_m4)
LAYOUT_PICTURE ?= doc/img/dpd_est_m4_layout.png
else
LAYOUT_PICTURE ?= doc/img/dpd_est_layout.png
endif
layout-picture: $(LAYOUT_DIR)/6_place.def
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_place.def PICTURE_PNG=$(LAYOUT_PICTURE) \
	    PICTURE_SRAM=$(SRAM_MASTER) \
	    $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | grep -E "^picture|Error"
	test -s $(LAYOUT_PICTURE)

# Clock tree targets on the final layout
# The check reads the layout after the routed ECO and fill, which the GDS and sign-off
# read, with each corner's parasitics of the hand-off views: maximum RC at slow,
# nominal at typical, minimum RC at fast. Tree slew runs in each mode and corner,
# insertion delay, skew and trunk at slow, where the targets stand. Three wrong
# layouts and the slow corner fed the nominal parasitics must fail.
CLOCK_LOG = $(LAYOUT_DIR)/check_clock
CLOCK_SPEF = $(VIEWS_DIR)/dpd_est_$(call view_name,$(1)).spef
clock-tree-check: $(CHECK_FINISHED)
	@failed=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	    items="slew"; [ $$corner = slow ] && items="latency slew trunk"; \
	    case $$corner in slow) spef=$(call CLOCK_SPEF,slow);; typ) spef=$(call CLOCK_SPEF,typ);; \
	        *) spef=$(call CLOCK_SPEF,fast);; esac; \
	    $(LAYOUT_ENV) CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_SPEF=$$spef CHECK_STAGE=routed CHECK_MODE=$$mode \
	        CHECK_CORNER=$$corner CHECK_ITEMS="$$items" $(PNR) scripts/check_clock_tree.tcl \
	        > $(CLOCK_LOG).$$mode.$$corner.log 2>&1 || failed=1; \
	    grep -E "^check_clock_tree: " $(CLOCK_LOG).$$mode.$$corner.log; \
	done; done; exit $$failed
	! $(LAYOUT_ENV) CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_SPEF=$(call CLOCK_SPEF,typ) CHECK_STAGE=routed \
	    CHECK_CORNER=slow CHECK_ITEMS=latency $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).nominal_at_slow.log 2>&1
	grep -E "FAIL parasitics: .*capacitance x1.0, the slow corner reads x1.12" $(CLOCK_LOG).nominal_at_slow.log
	sed -f tests/cases/clock_tree_bad_route.sed $(CHECK_ROUTED_DEF) > $(LAYOUT_DIR)/check_clock_bad.def
	! $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/check_clock_bad.def CHECK_STAGE=routed CHECK_ITEMS=trunk \
	    $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).bad_route.log 2>&1
	grep -E "FAIL" $(CLOCK_LOG).bad_route.log
	sed -f tests/cases/clock_tree_trunk_low$(CASE_SUFFIX).sed $(CHECK_ROUTED_DEF) > $(LAYOUT_DIR)/check_clock_low.def
	[ "$$(diff $(CHECK_ROUTED_DEF) $(LAYOUT_DIR)/check_clock_low.def | grep -c '^>')" -eq 1 ]
	! $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/check_clock_low.def CHECK_STAGE=routed CHECK_ITEMS=trunk \
	    $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).trunk_low.log 2>&1
	grep -E "FAIL trunk/wire" $(CLOCK_LOG).trunk_low.log
	! $(LAYOUT_ENV) CHECK_DEF=$(CHECK_NO_TREE_DEF) CHECK_STAGE=placed \
	    $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).no_tree.log 2>&1
	grep -cE "FAIL" $(CLOCK_LOG).no_tree.log
	@echo "clock-tree-check: the final layout passes, the four wrong inputs fail as expected"

# TopMetal2 spacing on the GDS, and its failing case
tm2-check: $(CHECK_FINISHED)
	$(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py --write-bad $(LAYOUT_DIR)/tm2_bad.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_DIR)/tm2_bad.gds > $(LAYOUT_DIR)/tm2_bad.log 2>&1
	grep "FAIL TM2.bR" $(LAYOUT_DIR)/tm2_bad.log
	@echo "tm2-check: the layout passes and the failing case fails"

# Feed points of the supply nets, written into the sign-off configuration
ir-sources: $(CHECK_FINISHED)
ifeq ($(LAYOUT_CONFIG),dpd_est_m4)
	tclsh scripts/ir_sources.tcl $(LAYOUT_DIR)/final.def signoff/dpd_est_m4.toml
else
	tclsh scripts/ir_sources.tcl $(LAYOUT_DIR)/final.def signoff/dpd_est.toml
	tclsh scripts/ir_sources.tcl $(LAYOUT_DIR)/final.def signoff/dpd_est_fast.toml
endif

layout-checks: floorplan-check clock-tree-check tm2-check

# Hand-off views
# The views read the finished layout without a rule back to it, so that a change
# to the constraints rewrites the views but never redoes the layout. Run the
# finish stage first.
VIEWS_DIR ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
FINISHED_LAYOUT := $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.v final_pg.v final.gds)
VIEW_SDC := $(addprefix $(VIEWS_DIR)/,$(addsuffix .sdc,$(HANDOFF_SDC)))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/dpd_est,.lef .v _pg.v .gds \
    $(foreach name,$(VIEW_NAMES),_$(name)_setup.lib _$(name)_hold.lib _$(name).spef) _scan.txt _spares.txt) $(VIEW_SDC)
VIEW_SCRIPT = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) PYTHON_EXE=$(PYTHON_EXE)

$(FINISHED_LAYOUT):
	@echo "views: $@ is missing, run make finish first"; exit 1
$(eval $(call step_stamp,final,$(FINISHED_LAYOUT)))
FINAL_STAMP := $(LAYOUT_STAMPS)/final.stamp
VIEW_EXTRACT_INPUTS := $(FINAL_STAMP) flow/12_extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules

# Extract the nominal parasitics as sign-off does, then scale them per corner
$(eval $(call step_stamp,views_extract,$(VIEW_EXTRACT_INPUTS),$(VIEW_SCRIPT)))
$(VIEWS_DIR)/dpd_est_nominal.spef: $(LAYOUT_STAMPS)/views_extract.stamp
	@mkdir -p $(VIEWS_DIR)
	@echo "views: extract"
	@$(call reads_env,views_extract) $(VIEW_SCRIPT) $(OPENROAD) -no_init -no_splash -exit flow/12_extract.tcl \
	    > $(VIEWS_DIR)/12_extract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/12_extract.log; echo "views: extraction failed"; exit 1; }
	@$(call keep_reads,views_extract,$(VIEW_EXTRACT_INPUTS),$(VIEW_SCRIPT))
$(eval $(call step_stamp,views_scale,$(VIEWS_DIR)/dpd_est_nominal.spef scripts/scale_spef.py))
$(VIEWS_DIR)/dpd_est_slow_1p08V_125C.spef: $(LAYOUT_STAMPS)/views_scale.stamp
	$(PYTHON_EXE) scripts/scale_spef.py $(VIEWS_DIR)/dpd_est_nominal.spef $@ --cap 1.12 --note "nominal extraction, capacitance x1.12 for max RC"
$(VIEWS_DIR)/dpd_est_typ_1p20V_25C.spef: $(LAYOUT_STAMPS)/views_scale.stamp
	$(PYTHON_EXE) scripts/scale_spef.py $(VIEWS_DIR)/dpd_est_nominal.spef $@ --cap 1.0 --note "nominal extraction"
$(VIEWS_DIR)/dpd_est_fast_1p32V_m40C.spef: $(LAYOUT_STAMPS)/views_scale.stamp
	$(PYTHON_EXE) scripts/scale_spef.py $(VIEWS_DIR)/dpd_est_nominal.spef $@ --cap 0.88 --note "nominal extraction, capacitance x0.88 for min RC"

# The clock tree check reads the views' parasitics of each corner
clock-tree-check: $(foreach corner,$(VIEW_CORNERS),$(call CLOCK_SPEF,$(corner)))

# One session a corner, step and mode
# arrival measures the clock arrivals with the project's constraints, timing times
# the block with the hand-off constraints of each grade and of shift, setup and
# hold write the two models.
VIEW_STEP_INPUTS = $(VIEWS_DIR)/dpd_est_$(2).spef $(FINAL_STAMP) flow/12_views.tcl scripts/derate_liberty.py $(4)
VIEW_STEP_COMMAND = $(VIEW_SCRIPT) VIEW_CORNER=$(1) VIEW_STEP=$(5) VIEW_MODE=$(6)

define view_step
$(call step_stamp,views_$(1)_$(5)_$(6),$(VIEW_STEP_INPUTS),$(VIEW_STEP_COMMAND))
$(3) &: $(LAYOUT_STAMPS)/views_$(1)_$(5)_$(6).stamp
	@mkdir -p $(VIEWS_DIR)/timing
	@echo "views: $(1) $(5) $(6)"
	@$$(call reads_env,views_$(1)_$(5)_$(6)) $$(VIEW_SCRIPT) VIEW_CORNER=$(1) VIEW_STEP=$(5) VIEW_MODE=$(6) \
	    $$(PNR) flow/12_views.tcl > $(VIEWS_DIR)/12_views.$(1).$(5).$(6).log 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/12_views.$(1).$(5).$(6).log; echo "views: $(1) $(5) $(6) failed"; exit 1; }
	@grep -E "^views: |WARNING" $(VIEWS_DIR)/12_views.$(1).$(5).$(6).log | grep -v "^views: wrote\|^views: read\|^views: $(5),"
	@$$(call keep_reads,views_$(1)_$(5)_$(6),$(VIEW_STEP_INPUTS),$(VIEW_STEP_COMMAND))
endef

$(eval $(call view_step,slow,slow_1p08V_125C,$(VIEWS_DIR)/timing/slow_1p08V_125C.arrival $(VIEWS_DIR)/dpd_est.lef,$(SDC_FILES),arrival,func))
$(foreach corner,typ fast,$(eval $(call view_step,$(corner),$(call view_name,$(corner)),$(VIEWS_DIR)/timing/$(call view_name,$(corner)).arrival,$(SDC_FILES),arrival,func)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_step,$(corner),$(call view_name,$(corner)),$(VIEWS_DIR)/timing/$(call view_name,$(corner)).arcs $(VIEWS_DIR)/timing/$(call view_name,$(corner)).func,$(VIEW_SDC),timing,func)))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(filter func_125,$(VIEW_MODES)),$(eval $(call view_step,$(corner),$(call view_name,$(corner)),$(VIEWS_DIR)/timing/$(call view_name,$(corner)).func_125,$(VIEW_SDC),timing,func_125))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_step,$(corner),$(call view_name,$(corner)),$(VIEWS_DIR)/timing/$(call view_name,$(corner)).shift,$(VIEW_SDC),timing,shift)))
$(foreach corner,$(VIEW_CORNERS),$(foreach kind,setup hold,$(eval $(call view_step,$(corner),$(call view_name,$(corner)),$(VIEWS_DIR)/dpd_est_$(call view_name,$(corner))_$(kind).lib,$(VIEW_SDC),$(kind),func))))
$(eval $(call view_step,slow,slow_1p08V_125C,$(VIEWS_DIR)/check/dpd_est_slow_1p08V_125C_plain.lib,$(VIEW_SDC),plain,func))

# Write the hand-off constraints with the port budgets as numbers
VIEW_SDC_INPUTS := $(SDC_FILES) scripts/handoff_sdc.tcl $(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/timing/$(name).arrival)
$(eval $(call step_stamp,views_sdc,$(VIEW_SDC_INPUTS),$(HANDOFF_SDC_ARGS)))
$(VIEW_SDC) &: $(LAYOUT_STAMPS)/views_sdc.stamp
	tclsh scripts/handoff_sdc.tcl constraints $(VIEWS_DIR)$(if $(HANDOFF_SDC_ARGS), $(HANDOFF_SDC_ARGS))

# Trace the scan chains through the final netlist
SCAN_COMMAND := $(LAYOUT_ENV) SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_LIST=$(VIEWS_DIR)/dpd_est_scan.txt
$(eval $(call step_stamp,views_scan,$(FINAL_STAMP) scripts/scan_chains.tcl,$(SCAN_COMMAND)))
$(VIEWS_DIR)/dpd_est_scan.txt: $(LAYOUT_STAMPS)/views_scan.stamp
	@mkdir -p $(VIEWS_DIR)
	@echo "views: scan chains of $(LAYOUT_DIR)/final.v"
	@$(call reads_env,views_scan) $(SCAN_COMMAND) $(PNR) scripts/scan_chains.tcl > $(VIEWS_DIR)/scan_chains.log 2>&1 \
	    || { grep "^scan_chains: " $(VIEWS_DIR)/scan_chains.log | cut -c 1-200; echo "views: scan chains failed"; exit 1; }
	@grep "^scan_chains: " $(VIEWS_DIR)/scan_chains.log
	@$(call keep_reads,views_scan,$(FINAL_STAMP) scripts/scan_chains.tcl,$(SCAN_COMMAND))

# List the spare cells of the finished layout
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
$(eval $(call step_stamp,views_spares,$(FINAL_STAMP) scripts/spare_list.tcl $(CELL_LEF)))
$(VIEWS_DIR)/dpd_est_spares.txt: $(LAYOUT_STAMPS)/views_spares.stamp
	@mkdir -p $(VIEWS_DIR)
	tclsh scripts/spare_list.tcl $(LAYOUT_DIR)/final.def $(CELL_LEF) $@

$(VIEWS_DIR)/dpd_est.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/dpd_est_pg.v: $(LAYOUT_DIR)/final_pg.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/dpd_est.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_TIMING := $(foreach name,$(VIEW_NAMES),$(addprefix $(VIEWS_DIR)/timing/$(name).,arcs $(VIEW_MODES)))

.PHONY: views views-check
views: $(VIEW_FILES) $(VIEW_TIMING)
	@ls -l $(VIEW_FILES) | awk '{printf "views: %12d %s\n", $$5, $$NF}'

# Check the views, then wrong inputs, each of which must fail with its items
# The wrong inputs are a LEF without a pin, four wrong abstracts, the project's
# own constraints, which need the sign-off helper and read one grade's file from
# another's, a model written without the grade in its delay arcs, arc delays that
# no grade gives, which the model derating must refuse, a timing record of the
# 125 MHz constraints at the 118 MHz period, the 125 MHz hand-off constraints with
# the core clock at the 118 MHz period, and a block whose crossing tvalid to tready
# arc misses its budget. Each model is timed against the block's own arcs.
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --tech-lef $(KIT_DIR)/sg13g2_tech.lef$(if $(VIEWS_PART), $(VIEWS_PART))

define views_bad_lef
@echo "views-check: wrong abstract $(1)"
sed -f tests/cases/views_bad_$(1).sed $(VIEWS_DIR)/dpd_est.lef > $(VIEWS_DIR)/check_bad_$(1).lef
! $(VIEWS_CHECK) --lef $(VIEWS_DIR)/check_bad_$(1).lef > $(VIEWS_DIR)/check_bad_$(1).log 2>&1
@for item in $(2); do grep "FAIL $$item: " $(VIEWS_DIR)/check_bad_$(1).log \
    || { echo "views-check: $(1) does not fail $$item"; exit 1; }; done
endef

# Route every pin of the abstract from a chip-side top level
# A buried pin and a routed top with one wire removed must each fail.
ACCESS_DIR = $(VIEWS_DIR)/access
PIN_ACCESS = $(LAYOUT_ENV) ACCESS_DIR=$(ACCESS_DIR) $(PNR) scripts/check_pin_access.tcl

.PHONY: pin-access-check
pin-access-check: $(VIEWS_DIR)/dpd_est.lef scripts/check_pin_access.tcl $(LAYOUT_SETTINGS) \
    tests/cases/views_bad_pin_buried.sed tests/cases/pin_access_cut_wire.sed
	@mkdir -p $(ACCESS_DIR)
	@echo "pin-access-check: abstract $<"
	@ACCESS_CASE=good ACCESS_LEF=$< $(PIN_ACCESS) > $(ACCESS_DIR)/good.log 2>&1; status=$$?; \
	    grep "^pin_access: " $(ACCESS_DIR)/good.log; exit $$status
	@echo "pin-access-check: buried pin"
	sed -f tests/cases/views_bad_pin_buried.sed $< > $(ACCESS_DIR)/buried.lef
	! ACCESS_CASE=buried ACCESS_LEF=$(ACCESS_DIR)/buried.lef $(PIN_ACCESS) > $(ACCESS_DIR)/buried.log 2>&1
	grep "^pin_access: FAIL violations: " $(ACCESS_DIR)/buried.log
	grep "^pin_access: figures " $(ACCESS_DIR)/buried.log
	grep -q "srcs: net:s_fb_tvalid inst:u_dpd_est" $(ACCESS_DIR)/buried.drc.rpt
	@echo "pin-access-check: wire removed from the routed top"
	sed -f tests/cases/pin_access_cut_wire.sed $(ACCESS_DIR)/good.def > $(ACCESS_DIR)/cut_wire.def
	! ACCESS_CASE=cut_wire ACCESS_DEF=$(ACCESS_DIR)/cut_wire.def ACCESS_LEF=$< $(PIN_ACCESS) > $(ACCESS_DIR)/cut_wire.log 2>&1
	grep "^pin_access: FAIL opens: .* s_fb_tvalid unrouted" $(ACCESS_DIR)/cut_wire.log
	@echo "pin-access-check: every pin routes clean, the buried pin and the removed wire fail"

MODEL_CHECK = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) $(PNR) scripts/check_models.tcl
views-check: views $(VIEWS_DIR)/check/dpd_est_slow_1p08V_125C_plain.lib pin-access-check \
    tests/cases/views_bad_crossing_arc.sed tests/cases/views_bad_grade.sed tests/cases/views_bad_period.sed $(PART_CASES)
	$(VIEWS_CHECK)
	$(VIEWS_CHECK) --write-bad-lef $(VIEWS_DIR)/check_bad.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_DIR)/check_bad.lef > $(VIEWS_DIR)/check_bad.log 2>&1
	grep "FAIL lef/pins" $(VIEWS_DIR)/check_bad.log
	$(call views_bad_lef,pin_edge$(CASE_SUFFIX),lef/pin_edges)
	$(call views_bad_lef,pin_layer,lef/pin_layers lef/signal_top_metal)
	$(call views_bad_lef,supply_layer,lef/supplies lef/top_metal2)
	$(call views_bad_lef,obs_hole$(CASE_SUFFIX),lef/obs/Metal3)
	grep -q "FAIL lef/obs/Metal3: 100.000 um2 open away" $(VIEWS_DIR)/check_bad_obs_hole$(CASE_SUFFIX).log
	sed -f tests/cases/spare_list_free.sed $(LAYOUT_DIR)/final.def > $(VIEWS_DIR)/check_spare_free.def
	! tclsh scripts/spare_list.tcl $(VIEWS_DIR)/check_spare_free.def $(CELL_LEF) $(VIEWS_DIR)/check_spare_free.txt \
	    > $(VIEWS_DIR)/check_spare_free.log 2>&1
	grep "FAIL spare_grid_2_inv_1_1 is PLACED" $(VIEWS_DIR)/check_spare_free.log
	! $(VIEWS_CHECK) --sdc-dir constraints > $(VIEWS_DIR)/check_bad_sdc.log 2>&1
	grep "FAIL sdc: $(BAD_SDC_FILE) holds at_mean_arrival" $(VIEWS_DIR)/check_bad_sdc.log
	grep "FAIL sdc/own_grade: $(GRADE_SDC).sdc names " $(VIEWS_DIR)/check_bad_sdc.log
	$(if $(CASE_SUFFIX),,grep "FAIL sdc/periods: dpd_est_func.sdc writes the period 8.474 3 times" $(VIEWS_DIR)/check_bad_sdc.log)
	$(if $(CASE_SUFFIX),$(views_bad_multicycle))
	rm -rf $(VIEWS_DIR)/check/bad_grade && mkdir -p $(VIEWS_DIR)/check/bad_grade
	cp $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/timing/*.$(mode)) $(VIEWS_DIR)/check/bad_grade
	sed -f tests/cases/views_bad_grade.sed $(VIEWS_DIR)/timing/slow_1p08V_125C.$(GRADE_MODE) \
	    > $(VIEWS_DIR)/check/bad_grade/slow_1p08V_125C.$(GRADE_MODE)
	! $(VIEWS_CHECK) --timing-dir $(VIEWS_DIR)/check/bad_grade > $(VIEWS_DIR)/check_bad_grade.log 2>&1
	grep "FAIL sdc/grades: $(GRADE_MODE) at slow_1p08V_125C times clk at 8.474 ns, not 8.000" $(VIEWS_DIR)/check_bad_grade.log
	rm -rf $(VIEWS_DIR)/check/bad_period && mkdir -p $(VIEWS_DIR)/check/bad_period
	cp $(VIEW_SDC) $(VIEWS_DIR)/check/bad_period
	sed -f tests/cases/views_bad_period.sed $(VIEWS_DIR)/$(GRADE_SDC).sdc > $(VIEWS_DIR)/check/bad_period/$(GRADE_SDC).sdc
	[ "$$(diff $(VIEWS_DIR)/$(GRADE_SDC).sdc $(VIEWS_DIR)/check/bad_period/$(GRADE_SDC).sdc | grep -c '^>')" -eq 1 ]
	! $(VIEWS_CHECK) --sdc-dir $(VIEWS_DIR)/check/bad_period > $(VIEWS_DIR)/check_bad_period.log 2>&1
	grep "FAIL sdc/periods: $(GRADE_SDC).sdc creates clk at 8.474 ns, not 8.000" $(VIEWS_DIR)/check_bad_period.log
	grep "FAIL sdc/own_grade: $(GRADE_SDC).sdc holds 8.474" $(VIEWS_DIR)/check_bad_period.log
	! CHECK_CORNER=slow CHECK_KIND=setup CHECK_MODEL=$(VIEWS_DIR)/check/dpd_est_slow_1p08V_125C_plain.lib \
	    CHECK_ARCS=$(VIEWS_DIR)/timing/slow_1p08V_125C.arcs $(MODEL_CHECK) > $(VIEWS_DIR)/check/models_plain.log 2>&1
	grep "^check_models: FAIL" $(VIEWS_DIR)/check/models_plain.log
	sed -f tests/cases/views_bad_arc_delays.sed $(VIEWS_DIR)/arcs/dpd_est_slow_1p08V_125C_setup.delays \
	    > $(VIEWS_DIR)/check/bad_arc.delays
	! $(PYTHON_EXE) scripts/derate_liberty.py apply $(VIEWS_DIR)/arcs/dpd_est_slow_1p08V_125C_setup_underated.lib \
	    $(VIEWS_DIR)/check/bad_arc.delays $(VIEWS_DIR)/check/bad_arc.lib > $(VIEWS_DIR)/check/bad_arc.log 2>&1
	grep "FAIL arc m_tap_tvalid clk rising_edge late rise" $(VIEWS_DIR)/check/bad_arc.log
	sed -f tests/cases/views_bad_crossing_arc.sed $(VIEWS_DIR)/timing/slow_1p08V_125C.arcs \
	    > $(VIEWS_DIR)/check/bad_crossing.arcs
	! CHECK_CORNER=slow CHECK_KIND=setup CHECK_MODEL=$(VIEWS_DIR)/dpd_est_slow_1p08V_125C_setup.lib \
	    CHECK_ARCS=$(VIEWS_DIR)/check/bad_crossing.arcs $(MODEL_CHECK) > $(VIEWS_DIR)/check/models_bad_crossing.log 2>&1
	grep "^check_models: FAIL s_fwd_tvalid to s_fb_tready" $(VIEWS_DIR)/check/models_bad_crossing.log
	grep -q "FAIL s_fwd_tvalid to s_fb_tready: model .*, block 0.9990 ns" $(VIEWS_DIR)/check/models_bad_crossing.log
	grep -q "FAIL s_fwd_tvalid to s_fb_tready: block 0.9990 ns, at most 0.950 ns" $(VIEWS_DIR)/check/models_bad_crossing.log
	@failed=0; \
	for corner in $(VIEW_CORNERS); do for kind in setup hold; do \
	    name=$$(echo $(VIEW_NAMES) | tr ' ' '\n' | grep "^$$corner"); \
	    CHECK_CORNER=$$corner CHECK_KIND=$$kind CHECK_MODEL=$(VIEWS_DIR)/dpd_est_$${name}_$$kind.lib \
	        CHECK_ARCS=$(VIEWS_DIR)/timing/$$name.arcs $(MODEL_CHECK) > $(VIEWS_DIR)/check/models_$${name}_$$kind.log 2>&1 \
	        || failed=1; \
	    grep "^check_models: " $(VIEWS_DIR)/check/models_$${name}_$$kind.log; \
	done; done; exit $$failed
	@echo "views-check: the views pass, and every wrong input fails as it must"

# The derivative's project constraints, and its hand-off copy without one of the
# two-cycle reads, must each fail
define views_bad_multicycle
grep "FAIL sdc: dpd_est_m4_func.sdc defines no clock clk" $(VIEWS_DIR)/check_bad_sdc.log
grep "FAIL sdc: dpd_est_func.sdc is in the folder" $(VIEWS_DIR)/check_bad_sdc.log
rm -rf $(VIEWS_DIR)/check/bad_multicycle && mkdir -p $(VIEWS_DIR)/check/bad_multicycle
cp $(VIEW_SDC) $(VIEWS_DIR)/check/bad_multicycle
sed -f tests/cases/views_bad_multicycle_m4.sed $(VIEWS_DIR)/dpd_est_m4_func.sdc \
    > $(VIEWS_DIR)/check/bad_multicycle/dpd_est_m4_func.sdc
! $(VIEWS_CHECK) --sdc-dir $(VIEWS_DIR)/check/bad_multicycle > $(VIEWS_DIR)/check_bad_multicycle.log 2>&1
grep "FAIL sdc/multicycle: 1 of [0-9]* command lines of constraints/dpd_est_m4_func.sdc missing" \
    $(VIEWS_DIR)/check_bad_multicycle.log
endef

# Setup slack by path group at a stage (REPORT_STAGE, the placed design by default)
REPORT_STAGE ?= 6_place
.PHONY: path-groups
path-groups: $(LAYOUT_DIR)/$(REPORT_STAGE).odb
	set -o pipefail; $(LAYOUT_ENV) REPORT_STAGE=$(REPORT_STAGE) $(PNR) scripts/path_groups.tcl \
	    > $(LAYOUT_DIR)/path_groups_$(REPORT_STAGE).log 2>&1
	grep "^path_groups: " $(LAYOUT_DIR)/path_groups_$(REPORT_STAGE).log | grep -v "worst path of"
