# Layout stages

LAYOUT_DIR ?= build/layout
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad
PYTHON_EXE ?= python3
LAYOUT_STAGES := 1_floorplan 2_scan 3_pdn 4_gplace 5_stitch 6_place 7_cts 8_grt 9_route 10_finish
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
    KIT_DIR=$(KIT_DIR) FLOW_HOOKS=$(FLOW_HOOKS)

LAST_STAGE := place
EQ_NETLIST := $(LAYOUT_DIR)/6_place.v
EARLY_INPUT := $(LAYOUT_DIR)/6_place.def

# One stage: its script reads the previous checkpoint and writes its own
define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(2) flow/$(1).tcl flow/settings.tcl $(wildcard $(FLOW_HOOKS)/$(1)*.tcl)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }; \
	grep -E "^[a-z_]+: " $(LAYOUT_DIR)/$(1).log | grep -v "^read \|^wrote "; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(SDC_FILES) $(STAMPS)/kit.done))
$(eval $(call layout_stage,2_scan,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_gplace,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_stitch,$(LAYOUT_DIR)/4_gplace.odb))
$(eval $(call layout_stage,6_place,$(LAYOUT_DIR)/5_stitch.odb))
$(eval $(call layout_stage,7_cts,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_grt,$(LAYOUT_DIR)/7_cts.odb))
$(eval $(call layout_stage,9_route,$(LAYOUT_DIR)/8_grt.odb))
$(eval $(call layout_stage,10_finish,$(LAYOUT_DIR)/9_route.odb scripts/gds_merge.py))
$(eval $(call layout_stage,11_eco,$(LAYOUT_DIR)/10_finish.odb))

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .def,$(LAYOUT_STAGES))): $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/6_place.v: $(LAYOUT_DIR)/6_place.odb ;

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
route: $(LAYOUT_DIR)/9_route.odb
finish: $(LAYOUT_DIR)/10_finish.odb
eco: $(LAYOUT_DIR)/11_eco.odb

# Floorplan and scan targets
# The check runs on the grid stage and on the placed design, then on two
# wrong inputs, each of which it must fail with the expected items.
CHECK_LOG = $(LAYOUT_DIR)/check_floorplan
floorplan-check: $(LAYOUT_DIR)/3_pdn.def $(LAYOUT_DIR)/6_place.def
	$(LAYOUT_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/3_pdn.def \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).floorplan.log 2>&1; status=$$?; \
	    grep "^check_floorplan: " $(CHECK_LOG).floorplan.log | grep -v ": pass "; exit $$status
	$(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_place.def \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).placed.log 2>&1; status=$$?; \
	    grep "^check_floorplan: " $(CHECK_LOG).placed.log | grep -v ": pass "; exit $$status
	sed -f tests/cases/floorplan_bad_layout.sed $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/check_bad_layout.def
	! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/check_bad_layout.def \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bad_layout.log 2>&1
	grep -E "FAIL macros/fb_[0-3]|FAIL scan/chain_[0-5]|failed$$" $(CHECK_LOG).bad_layout.log
	grep -q "FAIL macros/fb_0" $(CHECK_LOG).bad_layout.log
	grep -q "FAIL scan/chain_" $(CHECK_LOG).bad_layout.log
	! $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_place.def \
	    CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG).bad_settings.log 2>&1
	grep -E "FAIL settings/|failed$$" $(CHECK_LOG).bad_settings.log
	grep -q "FAIL settings/signal_layers" $(CHECK_LOG).bad_settings.log
	grep -q "FAIL settings/halo" $(CHECK_LOG).bad_settings.log
	@echo "floorplan-check: placed design passes, both wrong inputs fail as expected"

# Picture of the placed design
layout-picture: $(LAYOUT_DIR)/6_place.def
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_place.def PICTURE_PNG=$(LAYOUT_DIR)/placed.png \
	    $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | grep -E "^picture|Error"
	test -s $(LAYOUT_DIR)/placed.png

# Clock tree targets on the routed layout
# Insertion delay, skew and tree slew run in each mode and corner; latency only at
# slow, where the targets stand. Two wrong layouts must fail.
CLOCK_LOG = $(LAYOUT_DIR)/check_clock
clock-tree-check: $(LAYOUT_DIR)/9_route.def
	@failed=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	    items="slew"; [ $$corner = slow ] && items="latency slew trunk"; \
	    $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/9_route.def CHECK_STAGE=routed CHECK_MODE=$$mode \
	        CHECK_CORNER=$$corner CHECK_ITEMS="$$items" $(PNR) scripts/check_clock_tree.tcl \
	        > $(CLOCK_LOG).$$mode.$$corner.log 2>&1 || failed=1; \
	    grep -E "^check_clock_tree: " $(CLOCK_LOG).$$mode.$$corner.log; \
	done; done; exit $$failed
	sed -f tests/cases/clock_tree_bad_route.sed $(LAYOUT_DIR)/9_route.def > $(LAYOUT_DIR)/check_clock_bad.def
	! $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/check_clock_bad.def CHECK_STAGE=routed CHECK_ITEMS=trunk \
	    $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).bad_route.log 2>&1
	grep -E "FAIL" $(CLOCK_LOG).bad_route.log
	! $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/6_place.def CHECK_STAGE=placed \
	    $(PNR) scripts/check_clock_tree.tcl > $(CLOCK_LOG).no_tree.log 2>&1
	grep -cE "FAIL" $(CLOCK_LOG).no_tree.log
	@echo "clock-tree-check: routed layout passes, both wrong inputs fail as expected"

# TopMetal2 spacing on the GDS, and its failing case
tm2-check: $(LAYOUT_DIR)/10_finish.odb
	$(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py --write-bad $(LAYOUT_DIR)/tm2_bad.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_DIR)/tm2_bad.gds > $(LAYOUT_DIR)/tm2_bad.log 2>&1
	grep "FAIL TM2.bR" $(LAYOUT_DIR)/tm2_bad.log
	@echo "tm2-check: the layout passes and the failing case fails"

# Feed points of the supply nets, written into the sign-off configuration
ir-sources: $(LAYOUT_DIR)/10_finish.odb
	tclsh scripts/ir_sources.tcl $(LAYOUT_DIR)/final.def signoff/dpd_est.toml

layout-checks: floorplan-check clock-tree-check tm2-check

# Hand-off views
# The views read the finished layout without a rule back to it, so that a change
# to the constraints rewrites the views but never redoes the layout. Run the
# finish stage first.
VIEWS_DIR ?= build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINISHED_LAYOUT := $(addprefix $(LAYOUT_DIR)/,final.odb final.v final_pg.v final.gds)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/dpd_est,.lef .v _pg.v .gds \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)) \
    $(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FILES)))

$(FINISHED_LAYOUT):
	@echo "views: $@ is missing, run make finish first"; exit 1

# One corner a session: the timing model and SPEF, and the abstract with the slow corner
define view_corner
$(VIEWS_DIR)/dpd_est_$(2).lib $(VIEWS_DIR)/dpd_est_$(2).spef $(3) &: $(LAYOUT_DIR)/final.odb \
    flow/12_views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(2)"
	@$$(LAYOUT_ENV) VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) $$(PNR) flow/12_views.tcl \
	    > $(VIEWS_DIR)/12_views.$(1).log 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/12_views.$(1).log; echo "views: $(2) failed"; exit 1; }
	@grep -E "^views: |WARNING" $(VIEWS_DIR)/12_views.$(1).log | grep -v "^views: wrote"
endef

$(eval $(call view_corner,slow,slow_1p08V_125C,$(VIEWS_DIR)/dpd_est.lef))
$(eval $(call view_corner,typ,typ_1p20V_25C,))
$(eval $(call view_corner,fast,fast_1p32V_m40C,))

$(VIEWS_DIR)/dpd_est.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/dpd_est_pg.v: $(LAYOUT_DIR)/final_pg.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/dpd_est.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views views-check
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{printf "views: %12d %s\n", $$5, $$NF}'

# Check the views, then a LEF with one pin removed, which must fail
views-check: views
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --write-bad-lef $(VIEWS_DIR)/check_bad.lef
	! $(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --lef $(VIEWS_DIR)/check_bad.lef \
	    > $(VIEWS_DIR)/check_bad.log 2>&1
	grep "FAIL lef/pins" $(VIEWS_DIR)/check_bad.log
	@echo "views-check: the views pass and the LEF without a pin fails"
