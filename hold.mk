# Adaptation hold build

HOLD_DIR := build/hold
HOLD_CONFIG := signoff/dpd_est_hold.toml
HOLD_PLAN ?= flow/hold_change.txt
HOLD_STAGE ?= flow/13_hold.tcl
HOLD_START := $(LAYOUT_DIR)/10_finish.odb
HOLD_LAYOUT_DIR := build/layout_hold

.PHONY: hold-sources hold-patch-check hold-synth hold-plan-check hold-eco hold-start-check hold-picture hold-ir-sources hold-build hold-bench \
    hold-clean

# Patch copies of the RTL and the model
# Every patch must apply exactly, so a hunk that needs fuzz or is rejected stops the build.
HOLD_PATCHES ?= $(sort $(wildcard eco/*.patch))
HOLD_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.svh model/*.py))
HOLD_DESIGN := $(HOLD_DIR)/design.json
HOLD_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

$(eval $(call content_stamp,hold_sources,$(HOLD_SOURCES) $(HOLD_PATCHES) design.json scripts/hold_design.py,hold sources))

$(HOLD_DESIGN): $(STAMPS)/hold_sources.stamp
	$(if $(HOLD_PATCHES),,$(error hold-sources: no patch in eco/))
	rm -rf $(HOLD_DIR)/rtl $(HOLD_DIR)/model $(HOLD_DESIGN)
	mkdir -p $(HOLD_DIR)/rtl $(HOLD_DIR)/model
	cp $(filter rtl/%,$(HOLD_SOURCES)) $(HOLD_DIR)/rtl/
	cp $(filter model/%,$(HOLD_SOURCES)) $(HOLD_DIR)/model/
	@for patch_file in $(HOLD_PATCHES); do \
	    echo "hold-sources: apply $$patch_file"; \
	    $(HOLD_PATCH) -d $(HOLD_DIR) -i $(CURDIR)/$$patch_file | sed 's/^/hold-sources:   /'; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || { echo "hold-sources: $$patch_file does not apply exactly"; exit 1; }; \
	done
	python3 scripts/hold_design.py design.json $(HOLD_DIR)

# Check that a patch which needs fuzz is refused
HOLD_FUZZ_DIR := $(HOLD_DIR)/check_fuzz
hold-patch-check: tests/cases/hold_patch_fuzz.sed $(firstword $(HOLD_PATCHES))
	rm -rf $(HOLD_FUZZ_DIR)
	mkdir -p $(HOLD_FUZZ_DIR)
	cp -r rtl model $(HOLD_FUZZ_DIR)/
	sed -f tests/cases/hold_patch_fuzz.sed $(firstword $(HOLD_PATCHES)) > $(HOLD_FUZZ_DIR)/fuzz.patch
	! cmp -s $(firstword $(HOLD_PATCHES)) $(HOLD_FUZZ_DIR)/fuzz.patch
	patch -p1 --batch --dry-run -d $(HOLD_FUZZ_DIR) -i $(CURDIR)/$(HOLD_FUZZ_DIR)/fuzz.patch \
	    > $(HOLD_FUZZ_DIR)/fuzz_default.log 2>&1 || true
	grep -c "succeeded at .* with fuzz" $(HOLD_FUZZ_DIR)/fuzz_default.log
	! $(HOLD_PATCH) -d $(HOLD_FUZZ_DIR) -i $(CURDIR)/$(HOLD_FUZZ_DIR)/fuzz.patch > $(HOLD_FUZZ_DIR)/fuzz.log 2>&1
	grep -c "FAILED at" $(HOLD_FUZZ_DIR)/fuzz.log
	@echo "hold-patch-check: the hunks that plain patch takes with fuzz are refused"

hold-sources: $(HOLD_DESIGN) hold-patch-check

# Change the synthesized 1.2 netlist by the plan
# Sign-off's equivalence check compares the hold layout with this netlist, in which
# every unit that the change leaves alone keeps its 1.2 cells.
HOLD_NETLIST := $(HOLD_DIR)/synth/dpd_est.v
HOLD_LIBS := $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
HOLD_NETLIST_SCRIPT = python3 scripts/hold_netlist.py $(SYNTH_NETLIST) $(1) $(2) $(addprefix --lib ,$(HOLD_LIBS))

$(eval $(call content_stamp,hold_synth,$(SYNTH_NETLIST) $(HOLD_PLAN) scripts/hold_netlist.py $(HOLD_LIBS),hold netlist))
$(STAMPS)/hold_synth.stamp: $(SYNTH_NETLIST) $(STAMPS)/kit.done

$(HOLD_NETLIST): $(STAMPS)/hold_synth.stamp
	@mkdir -p $(dir $@)
	$(call HOLD_NETLIST_SCRIPT,$(HOLD_PLAN),$@)

# Check that a wrong plan is refused with each of its faults and writes no netlist
HOLD_BAD_PLAN := $(HOLD_DIR)/synth/check_bad_plan
hold-plan-check: $(HOLD_NETLIST) tests/cases/hold_change_bad.sed
	sed -f tests/cases/hold_change_bad.sed $(HOLD_PLAN) > $(HOLD_BAD_PLAN).txt
	rm -f $(HOLD_BAD_PLAN).v
	! $(call HOLD_NETLIST_SCRIPT,$(HOLD_BAD_PLAN).txt,$(HOLD_BAD_PLAN).v) > $(HOLD_BAD_PLAN).log 2>&1
	grep "FAIL" $(HOLD_BAD_PLAN).log
	grep -q "sg13g2_nand2_1 has no pin C (spare_seq_5_nand2_1_1)" $(HOLD_BAD_PLAN).log
	grep -q "no instance u_ahb._9999_ in the netlist" $(HOLD_BAD_PLAN).log
	grep -q "net hwdata_3 has 1 loads and nothing drives it" $(HOLD_BAD_PLAN).log
	test ! -e $(HOLD_BAD_PLAN).v
	@echo "hold-plan-check: the plan applies, and the wrong plan fails as it must"

hold-synth: $(HOLD_NETLIST) hold-plan-check

# Reconnect the spares in the routed 1.2 database
# Old final files go first, so that a failed stage leaves nothing for sign-off to judge.
HOLD_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(HOLD_LAYOUT_DIR) START_ODB=$(HOLD_START) HOLD_PLAN=$(HOLD_PLAN)

$(HOLD_LAYOUT_DIR)/13_hold.odb: $(HOLD_START) $(HOLD_STAGE) flow/settings.tcl $(HOLD_PLAN) scripts/gds_merge.py \
    $(wildcard $(FLOW_HOOKS)/13_hold*.tcl)
	@mkdir -p $(HOLD_LAYOUT_DIR)
	@rm -f $(HOLD_LAYOUT_DIR)/final.*
	@echo "layout: 13_hold from $(HOLD_START)"
	@start=$$(date +%s); \
	$(HOLD_ENV) $(PNR) $(HOLD_STAGE) > $(HOLD_LAYOUT_DIR)/13_hold.log 2>&1 \
	    || { tail -40 $(HOLD_LAYOUT_DIR)/13_hold.log; echo "layout: 13_hold failed, see $(HOLD_LAYOUT_DIR)/13_hold.log"; exit 1; }; \
	grep -E "^[a-z_]+: " $(HOLD_LAYOUT_DIR)/13_hold.log | grep -v "^read \|^wrote "; \
	echo "layout: 13_hold took $$(( $$(date +%s) - start )) s"

# The checks' own make run points LAYOUT_DIR at the hold layout, whose final files the
# layout rules then name already
ifneq ($(LAYOUT_DIR),$(HOLD_LAYOUT_DIR))
$(addprefix $(HOLD_LAYOUT_DIR)/,13_hold.def final.odb final.def final.v final_pg.v final.gds): $(HOLD_LAYOUT_DIR)/13_hold.odb ;
else
$(HOLD_LAYOUT_DIR)/13_hold.def: $(HOLD_LAYOUT_DIR)/13_hold.odb ;
endif

hold-eco: hold-start-check $(HOLD_LAYOUT_DIR)/13_hold.odb

# Check that the change starts from the released 1.2 layout
# The final DEF of release 1.2 (runs R19 and R20) has this checksum, and the plan
# names that layout's nets. A DEF with one changed character must fail.
RELEASED_DEF_SHA256 := 86d03c26a5f780652c0c8768cdd30423ef824c9cd8428f343da62daaacb20e3b
hold-start-check: $(HOLD_START) tests/cases/released_def_changed.sed
	echo "$(RELEASED_DEF_SHA256)  $(LAYOUT_DIR)/final.def" | sha256sum --check --quiet
	@mkdir -p $(HOLD_DIR)
	sed -f tests/cases/released_def_changed.sed $(LAYOUT_DIR)/final.def > $(HOLD_DIR)/check_released.def
	! echo "$(RELEASED_DEF_SHA256)  $(HOLD_DIR)/check_released.def" | sha256sum --check --quiet 2> /dev/null
	@echo "hold-start-check: $(LAYOUT_DIR)/final.def is the release 1.2 layout, and a changed copy fails"

# Write the supply feed points into the hold configuration
hold-ir-sources: $(HOLD_LAYOUT_DIR)/13_hold.odb
	tclsh scripts/ir_sources.tcl $(HOLD_LAYOUT_DIR)/final.def $(HOLD_CONFIG)

hold-build: hold-sources hold-synth hold-eco

# Grade the kit first, because the hold configuration's corners read its copies
hold-bench: $(STAMPS)/kit.done $(HOLD_DESIGN)
	signoff run $(HOLD_CONFIG) --only lock,design,bench -j $(THREADS)

# Remove the hold build
hold-clean:
	rm -rf $(HOLD_DIR) $(HOLD_LAYOUT_DIR) build/signoff/dpd_est_hold $(STAMPS)/hold_sources.stamp $(STAMPS)/hold_synth.stamp

clean: hold-clean

# Picture of the change, the nets and cells of the plan over the placed cells
hold-picture: $(HOLD_LAYOUT_DIR)/13_hold.odb scripts/hold_picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_DEF=$(HOLD_LAYOUT_DIR)/final.def \
	    PICTURE_PLAN=$(HOLD_PLAN) PICTURE_PNG=$(HOLD_LAYOUT_DIR)/hold_change.png \
	    $(OPENROAD) -no_init -exit scripts/hold_picture.tcl 2>&1 | grep -E "^picture|Error"
	test -s $(HOLD_LAYOUT_DIR)/hold_change.png
