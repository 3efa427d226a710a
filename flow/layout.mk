# Layout stages

LAYOUT_DIR ?= build/layout
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad
LAYOUT_STAGES := 1_floorplan 2_scan 3_pdn 4_gplace 5_stitch 6_place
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

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .def,$(LAYOUT_STAGES))): $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/6_place.v: $(LAYOUT_DIR)/6_place.odb ;

.PHONY: floorplan scan pdn gplace stitch place floorplan-check layout-picture

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
gplace: $(LAYOUT_DIR)/4_gplace.odb
stitch: $(LAYOUT_DIR)/5_stitch.odb
place: $(LAYOUT_DIR)/6_place.odb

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
