DESIGN := alwar_ssq
DESIGN_JSON := design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 8
FLOW_SDC := constraints/alwar_ssq_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# A derivative's layout settings, read after flow/settings.tcl (empty for the block)
VARIANT_SETTINGS :=
SETTINGS := flow/settings.tcl $(VARIANT_SETTINGS)
# A derivative whose settings build the reset tree stitches after that stage (RESET_TREE=1).
RESET_TREE :=
STITCH_FROM := $(if $(RESET_TREE),reset_tree,place)

# The design's file list comes from its design.json.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# A speed grade's core period and crossing bound, which its layout settings give the constraints,
# reach synthesis and the checks through the environment as well.
GRADE_ENV := $(if $(VARIANT_SETTINGS),$(shell sed -n 's/^set ::env(\(SSQ_[A-Z_]*\)) \(.*\)$$/\1=\2/p' $(VARIANT_SETTINGS)))
$(foreach setting,$(GRADE_ENV),$(eval export $(setting)))
CLK_PERIOD_NS := $(or $(SSQ_CLK_PERIOD_NS),7.299)

include tools/tools.mk
# The kit's paths reach every recipe, the checks' and pictures' own OpenROAD runs among them,
# in a shell that does not set them.
export FLOW_HOME PDK_ROOT

# Views that the routing stages and the GDS merge read
ROUTE_COMMON := $(SETTINGS) flow/timing_summary.tcl $(wildcard tools/hooks/*.tcl) $(SDC_FILES)
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
include tools/equiv.mk tools/xcheck.mk
include eco/eco.mk

.PHONY: all synth synth-modules floorplan scan pdn place stitch cts groute route final gds handoff \
  congestion-map route-picture timing-report check-floorplan check-floorplan-cases picture decap-after-route-case FORCE
all: place

synth: $(BUILD)/synth.v
synth-modules: $(BUILD)/reports/modules/synth_modules.rpt
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(VARIANT_SETTINGS))
$(BUILD)/floorplan.md5: $(BUILD)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) $(wildcard flow/pins_*.tcl))
$(BUILD)/scan.md5: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scan.tcl $(SETTINGS))
$(BUILD)/pdn.md5: $(BUILD)/scan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/pdn.tcl $(SETTINGS))
$(BUILD)/place.md5: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/place.tcl flow/spares.tcl flow/net_procs.tcl $(SETTINGS) $(SDC_FILES))
$(BUILD)/reset_tree.md5: $(BUILD)/place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/reset_tree.tcl flow/net_procs.tcl $(SETTINGS) $(SDC_FILES))
$(BUILD)/stitch.md5: $(BUILD)/$(STITCH_FROM).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/stitch.tcl flow/net_procs.tcl $(SETTINGS) $(SDC_FILES))
$(BUILD)/cts.md5: $(BUILD)/stitch.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/cts.tcl flow/net_procs.tcl $(ROUTE_COMMON))
$(BUILD)/groute.md5: $(BUILD)/cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/global_route.tcl $(ROUTE_COMMON))
$(BUILD)/route.md5: $(BUILD)/groute.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/detail_route.tcl flow/spef_scale.tcl $(ROUTE_COMMON))
$(BUILD)/final.md5: $(BUILD)/route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/finish.tcl $(ROUTE_COMMON))
$(BUILD)/gds.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/merge_gds.py)
$(BUILD)/handoff.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/final.spef flow/handoff.tcl flow/timing_model.tcl flow/spef_scale.tcl \
	  $(SETTINGS) $(SDC_FILES))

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
$(BUILD)/reset_tree.odb: $(BUILD)/reset_tree.md5
	$(call run_layout,reset_tree)
$(BUILD)/stitch.odb: $(BUILD)/stitch.md5
	$(call run_layout,stitch)
$(BUILD)/cts.odb: $(BUILD)/cts.md5
	$(call run_layout,cts)
$(BUILD)/groute.odb: $(BUILD)/groute.md5
	$(call run_layout,global_route)
$(BUILD)/route.odb: $(BUILD)/route.md5
	$(call run_layout,detail_route)
$(BUILD)/final.odb: $(BUILD)/final.md5
	$(call run_layout,finish)
$(BUILD)/final.def $(BUILD)/final.spef: $(BUILD)/final.odb ;

# GDS
# The routed DEF is streamed with the kit's layouts of the cells and SRAMs. The SRAM layouts hold
# empty cells of their own, which are allowed.
# $(call merge_gds,LOG,DEF,GDS)
merge_gds = $(call timed,$(1),$(KLAYOUT) -zz -r flow/merge_gds.py -rd layout_def=$(2) \
	  -rd top=$(DESIGN) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd allow_empty='$(SRAM_EMPTY_CELLS)' -rd gds=$(3))
$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(call merge_gds,$(BUILD)/logs/gds.log,$(BUILD)/final.def,$@)

# TRIAL: DECAP CELLS AFTER ROUTING
# The routed layout filled with decap cells after its last detailed route, streamed in a folder
# of its own for the kit's deck to judge: signoff run CONFIG -D build=$(BUILD)/decap_after
# --only drc,routing (run r38).
decap-after-route-case: $(BUILD)/route.odb
	@mkdir -p $(BUILD)/decap_after
	cp $(BUILD)/synth.v $(BUILD)/decap_after/synth.v
	$(call run_layout,../tests/cases/decap_after_route,decap_after_route_case,CASE_OUT=$(BUILD)/decap_after/final.def)
	$(call merge_gds,$(BUILD)/logs/decap_after_gds.log,$(BUILD)/decap_after/final.def,$(BUILD)/decap_after/final.gds)

# HAND-OFF VIEWS
# Each mode's constraints are written in a session of their own, and so is each corner's timing
# view, with that corner's parasitics.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v _func.sdc)
HANDOFF_MODELS := $(foreach corner,slow typ fast,$(addprefix $(HANDOFF)/$(DESIGN)_$(corner),.lib .spef))
handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF_VIEWS) $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF_MODELS)
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_VIEWS) $(BUILD)/timing_model.sdc &: $(BUILD)/handoff.md5
	$(call run_layout,handoff,handoff_func,HANDOFF_MODE=func)
$(HANDOFF)/$(DESIGN)_shift.sdc: $(BUILD)/handoff.md5
	$(call run_layout,handoff,handoff_shift,HANDOFF_MODE=shift)
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/timing_model.sdc
	$(call run_layout,timing_model,timing_model_$*,MODEL_CORNER=$*)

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

# Use of the routing cells after the final global route
congestion-map: $(BUILD)/reports/congestion.png
$(BUILD)/reports/congestion.png: $(BUILD)/groute.odb flow/congestion_map.py
	$(call timed,$(BUILD)/logs/congestion_map.log,$(KLAYOUT) -zz -r flow/congestion_map.py \
	  -rd layout_def=$(BUILD)/groute.def -rd guides=$(BUILD)/groute.guide -rd lefs="$(MACRO_LEFS)" \
	  -rd adjustments="$$(cat $(BUILD)/groute.adjustments)" -rd picture=$@)

route-picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb
	env BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1

# Setup and hold of each mode at both corners on the final layout
timing-report: $(BUILD)/final.odb
	$(call run_layout,mode_timing,mode_timing_func,TIMING_MODE=func)
	$(call run_layout,mode_timing,mode_timing_shift,TIMING_MODE=shift)
	@cat $(BUILD)/reports/mode_timing_func.rpt $(BUILD)/reports/mode_timing_shift.rpt

FORCE:

# SIXTEEN-LANE DERIVATIVE
# The same flow and checks on the derivative's own top, build folder and settings. Its layout
# targets are those above, run through X16_MAKE.
X16 := DESIGN=alwar_ssq_x16 DESIGN_JSON=design_x16.json VARIANT_SETTINGS=flow/settings_x16.tcl RESET_TREE=1 \
  BUILD=build/alwar_ssq_x16 CHECKS_DIR=build/checks_x16
X16_MAKE = $(MAKE) --no-print-directory $(X16)
.PHONY: x16 x16-handoff x16-place x16-reports check-derived
x16:
	$(X16_MAKE) gds route-picture
x16-handoff:
	$(X16_MAKE) handoff
x16-place:
	$(X16_MAKE) build/alwar_ssq_x16/reset_tree.odb
x16-reports:
	$(X16_MAKE) report-channels report-bank-reads report-fill report-coupling

# The derivative's top is written from the block's; the committed copy must be what it writes.
check-derived:
	@scripts/derive_top.sh 16 alwar_ssq_x16 | cmp - rtl/alwar_ssq_x16.v && echo "rtl/alwar_ssq_x16.v is current"
	@scripts/derive_top.sh 16 alwar_ssq_x16_150 | cmp - rtl/alwar_ssq_x16_150.v && echo "rtl/alwar_ssq_x16_150.v is current"

# The project's own checks and their bad cases on the derivative, into build/checks_x16 (the
# four-state reset check too). The ECO checks (check-eco-room, check-eco-dry-run) are the block's.
X16_CHECKS := check-outline check-floorplan check-clocks check-clocks-final check-scan-shift xcheck \
  check-reset-release check-reset-tree check-idle-power check-views
X16_FAULTS := check-outline-fault check-floorplan-cases check-clocks-fault check-scan-shift-fault xcheck-fault \
  check-reset-release-fault check-reset-tree-fault check-idle-power-fault check-views-fault
.PHONY: x16-checks x16-checks-faults
x16-checks:
	$(X16_MAKE) -k XCHECK_DIR='$$(CHECKS_DIR)/xcheck' $(X16_CHECKS)
x16-checks-faults:
	$(X16_MAKE) -k XCHECK_DIR='$$(CHECKS_DIR)/xcheck' OUTLINE_FAULT_DEF=tests/cases/outline_square_x16.def $(X16_FAULTS)

# 150 MHZ SPEED GRADE
# The derivative's function at 6.666 ns on the derivative's outline and pins, with its own top,
# settings (flow/settings_x16_150.tcl) and build folder.
X16_150 := DESIGN=alwar_ssq_x16_150 DESIGN_JSON=design_x16_150.json VARIANT_SETTINGS=flow/settings_x16_150.tcl \
  RESET_TREE=1 BUILD=build/alwar_ssq_x16_150 CHECKS_DIR=build/checks_x16_150
X16_150_MAKE = $(MAKE) --no-print-directory $(X16_150)
.PHONY: x16-150 x16-150-eco1-picture x16-150-handoff x16-150-eco1 x16-150-eco1-handoff x16-150-eco1-checks x16-150-eco1-checks-faults x16-150-place x16-150-reports x16-150-checks x16-150-checks-faults pin-table \
  check-same-pins check-same-pins-fault lanes16-150
x16-150:
	$(X16_150_MAKE) gds route-picture
x16-150-handoff:
	$(X16_150_MAKE) handoff
x16-150-eco1:
	$(X16_150_MAKE) spare-eco1
x16-150-eco1-handoff:
	$(X16_150_MAKE) spare-eco1-handoff
x16-150-eco1-checks:
	$(X16_150_MAKE) spare-eco1-checks
x16-150-eco1-checks-faults:
	$(X16_150_MAKE) spare-eco1-checks-faults
x16-150-eco1-picture:
	$(X16_150_MAKE) eco-diff-picture
x16-150-place:
	$(X16_150_MAKE) build/alwar_ssq_x16_150/reset_tree.odb
x16-150-reports:
	$(X16_150_MAKE) report-channels report-bank-reads report-slack-classes report-slack-classes-final report-fill report-spares \
	  report-coupling
# The block and the derivative keep their released pins from tables written from their LEFs,
# and the grade takes the derivative's. The grade's LEF must then match the derivative's in
# outline, pin names, layers and places.
pin-table: build/alwar_ssq/handoff/alwar_ssq.lef build/alwar_ssq_x16/handoff/alwar_ssq_x16.lef
	scripts/write_pin_table.py build/alwar_ssq/handoff/alwar_ssq.lef > flow/pins_block.tcl
	scripts/write_pin_table.py build/alwar_ssq_x16/handoff/alwar_ssq_x16.lef > flow/pins_x16.tcl
check-same-pins: build/alwar_ssq_x16/handoff/alwar_ssq_x16.lef build/alwar_ssq_x16_150/handoff/alwar_ssq_x16_150.lef
	@mkdir -p build/checks_x16_150/logs
	scripts/check_same_pins.py $^ > build/checks_x16_150/logs/same_pins.log 2>&1; code=$$?; \
	  cat build/checks_x16_150/logs/same_pins.log; test $$code = 0 && grep -q '^SAME_PINS CHECK PASSED' build/checks_x16_150/logs/same_pins.log
# The bad case moves one AHB-Lite pin by one track.
check-same-pins-fault: build/alwar_ssq_x16/handoff/alwar_ssq_x16.lef build/alwar_ssq_x16_150/handoff/alwar_ssq_x16_150.lef
	@mkdir -p build/checks_x16_150/logs
	python3 tests/cases/pin_moved.py build/alwar_ssq_x16_150/handoff/alwar_ssq_x16_150.lef s_ahb_hsel \
	  build/checks_x16_150/pin_moved.lef
	scripts/check_same_pins.py $< build/checks_x16_150/pin_moved.lef > build/checks_x16_150/logs/same_pins_fault.log 2>&1; \
	  code=$$?; cat build/checks_x16_150/logs/same_pins_fault.log; test $$code = 1 && \
	  grep -q '^SAME_PINS CHECK FAILED (1)' build/checks_x16_150/logs/same_pins_fault.log && \
	  grep -q '^FAIL pin shapes, layers and places: 1 of .*: s_ahb_hsel at' build/checks_x16_150/logs/same_pins_fault.log && \
	  echo "SAME_PINS fault: the bad case fails as it should"

x16-150-checks:
	$(X16_150_MAKE) -k XCHECK_DIR='$$(CHECKS_DIR)/xcheck' $(X16_CHECKS) check-same-pins equiv check-ndr-spacing
# The probed bench on the grade's top at its period
lanes16-150:
	$(MAKE) --no-print-directory LANES_DIR=build/lanes_x16_150 LANES16_TOP=alwar_ssq_x16_150 LANES_PERIOD=6.666 lanes16
x16-150-checks-faults:
	$(X16_150_MAKE) -k XCHECK_DIR='$$(CHECKS_DIR)/xcheck' OUTLINE_FAULT_DEF=tests/cases/outline_square_x16.def \
	  $(X16_FAULTS) check-same-pins-fault check-ndr-spacing-fault

# PROTOCOL MODELS (outside CI)
include model/model.mk

# BENCH AT 12 LANES (outside sign-off)
include tests/lanes.mk

# PROJECT CHECKS OF THE TARGETS THAT SIGN-OFF DOES NOT MEASURE
include scripts/checks.mk scripts/layer_diff.mk

# LANDING CHECKS AND THE FULL SIGN-OFF
# make signoff rebuilds every stage from the committed files, lays both ECO revisions into the
# routed base, lays out the sixteen-lane derivative and its 150 MHz grade, lays ECO one into the
# grade's spares, runs the sign-off command on all six, and the project's own checks on each;
# its failures are the next work.
.PHONY: ci signoff
ci:
	scripts/ci.sh

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

# The sign-off runs go two at a time, each with its own log, while the own checks run. Four at
# once with the checks took all 48 GB of the machine (r25), and so did three once the grade and
# its revision ran beside the derivative, when the kernel killed the revision's run (r60). A
# grade-sized run alone reached about 20 GB (r60), so the grade and its revision are not started
# together: the grade goes beside the derivative, and the revision takes the derivative's place
# when that ends, then the block's three runs.
SIGNOFF_RUNS := alwar_ssq_x16_150:signoff/alwar_ssq_x16_150.toml alwar_ssq_x16:signoff/alwar_ssq_x16.toml \
  alwar_ssq_x16_150-eco1:signoff/alwar_ssq_x16_150_eco1.toml alwar_ssq-base:signoff/alwar_ssq.toml \
  alwar_ssq-eco1:signoff/alwar_ssq_eco1.toml alwar_ssq-eco2:signoff/alwar_ssq_eco2.toml
SIGNOFF_JOBS ?= 2

signoff: handoff route-picture eco1 eco2 eco1-handoff eco2-handoff x16 x16-handoff x16-150 x16-150-handoff \
  x16-150-eco1 x16-150-eco1-handoff
	@mkdir -p build/signoff
	status=0; \
	printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_JOBS) -I RUN sh -c 'run=$$1; \
	  signoff run $${run#*:} $(SIGNOFF_FLAGS) --out build/signoff/$${run%%:*} > build/signoff/$${run%%:*}.log 2>&1' \
	  sh RUN & \
	$(MAKE) -k checks checks-faults xcheck xcheck-fault eco1-bench eco2-bench check-idle-power \
	  eco1-idle-power eco2-idle-power check-derived lanes16 x16-checks x16-checks-faults x16-reports \
	  lanes16-150 x16-150-checks x16-150-checks-faults x16-150-reports x16-150-eco1-checks \
	  x16-150-eco1-checks-faults eco1-same-ports eco1-same-ports-fault eco1-registered-faults eco1-arb-pair \
	  eco1-arb-pair-faults || status=1; \
	wait; \
	for run in $(SIGNOFF_RUNS); do \
	  log=build/signoff/$${run%%:*}.log; \
	  grep -E '^(PASS|FAIL|ERROR) ' $$log; tail -1 $$log; \
	  tail -1 $$log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status
