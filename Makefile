DESIGN := alwar_ssq
BUILD ?= build/$(DESIGN)
THREADS ?= 8
FLOW_SDC := constraints/alwar_ssq_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# The design's file list comes from design.json where it exists.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))

include tools/tools.mk
include tools/equiv.mk tools/xcheck.mk

.PHONY: all synth synth-modules floorplan scan pdn place check-floorplan check-floorplan-cases picture FORCE
all: place

synth: $(BUILD)/synth.v
synth-modules: $(BUILD)/reports/modules/synth_modules.rpt
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

# CONTENT STAMPS
# Each stage depends on a stamp of its inputs' content. The stamp is rewritten only when that
# content changes, so an edit that leaves a file as it was, or a stage that writes the same
# output again, starts nothing downstream.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
$(BUILD)/floorplan.md5: $(BUILD)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/settings.tcl $(SDC_FILES))
$(BUILD)/scan.md5: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scan.tcl flow/settings.tcl)
$(BUILD)/pdn.md5: $(BUILD)/scan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/pdn.tcl flow/settings.tcl)
$(BUILD)/place.md5: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/place.tcl flow/settings.tcl $(SDC_FILES))

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.md5
	$(run_synth)
$(BUILD)/reports/modules/synth_modules.rpt: $(BUILD)/synth.md5
	$(run_synth_modules)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(call run_layout,floorplan)
$(BUILD)/scan.odb: $(BUILD)/scan.md5
	$(call run_layout,scan)
$(BUILD)/pdn.odb: $(BUILD)/pdn.md5
	$(call run_layout,pdn)
$(BUILD)/place.odb: $(BUILD)/place.md5
	$(call run_layout,place)

# CHECKS AND PICTURES
check-floorplan: $(BUILD)/place.odb
	env CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN_DEF=$(BUILD)/pdn.def CHECK_DEF=$(BUILD)/place.def \
	  openroad -exit scripts/check_floorplan.tcl

# Each bad case must fail for the reason it was made for.
check-floorplan-cases: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	env CHECK_SETTINGS=tests/cases/settings_ahb_south.tcl CHECK_FLOORPLAN_DEF=$(BUILD)/pdn.def \
	  CHECK_DEF=$(BUILD)/place.def openroad -exit scripts/check_floorplan.tcl > $(BUILD)/logs/case_settings.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL settings: AHB and irq pins west" $(BUILD)/logs/case_settings.log
	env CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN_DEF=tests/cases/pins_wrong_side.def \
	  CHECK_DEF=tests/cases/pins_wrong_side.def openroad -exit scripts/check_floorplan.tcl > $(BUILD)/logs/case_pins.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL pins: .* on the west edge, not s_ahb_hsel" $(BUILD)/logs/case_pins.log

picture: $(BUILD)/place.odb
	env BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

FORCE:

# PROTOCOL MODELS (outside CI)
include model/model.mk
