# ECO REVISIONS
# Each revision is the RTL with its patch, synthesized as the base is. Its new logic is copied
# out of that netlist and into the routed base, whose cells all stay where they are.
BASE_BUILD ?= build/$(DESIGN)
ECO_PATCHES ?= eco
ECO_BUILD_ROOT ?= build
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Hook pins that each revision drives anew, and the room that takes its cells
eco1_pins := u_arb.u_read_offer.u_cell/A
eco1_room := arbiter
eco2_pins := u_lane_hold.u_cell/D u_cg_lane.u_cell/GATE
eco2_room := lane_gate

# $(call eco_rules,NAME) gives the targets NAME, NAME-synth and NAME-cone, built in
# $(ECO_BUILD_ROOT)/NAME from $(ECO_PATCHES)/NAME.patch and $(BASE_BUILD)/final.odb.
define eco_rules
$(1)_dir := $(ECO_BUILD_ROOT)/$(1)
$(1)_patch := $(ECO_PATCHES)/$(1).patch
$(1)_sources := $$(RTL_FILES)
$(1)_added := $$(filter-out $$(RTL_FILES),$$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.v\).*|\1|p' \
  $$($(1)_patch) 2>/dev/null))
$(1)_rtl := $$(addprefix $$($(1)_dir)/,$$(RTL_FILES) $$($(1)_added))

.PHONY: $(1) $(1)-synth $(1)-cone $(1)-handoff
$(1): $$($(1)_dir)/final.odb $$($(1)_dir)/final.gds $$($(1)_dir)/design.json
$(1)-handoff: $$($(1)_dir)/handoff/$$(DESIGN).gds $$(addprefix $$($(1)_dir)/handoff/$$(DESIGN),.lef .v _func.sdc _shift.sdc) \
  $$(foreach corner,slow typ fast,$$(addprefix $$($(1)_dir)/handoff/$$(DESIGN)_$$(corner),.lib .spef))
$(1)-synth: $$($(1)_dir)/synth.v
$(1)-cone: $$($(1)_dir)/cone.tcl

$$($(1)_dir)/%: BUILD := $$($(1)_dir)
$$($(1)_dir)/synth.v: RTL_FILES := $$($(1)_rtl)

# RTL of the revision
$$($(1)_dir)/rtl.md5: FORCE
	$$(call stamp,$$($(1)_sources) $$($(1)_patch))
$$($(1)_dir)/rtl/patched: $$($(1)_dir)/rtl.md5
	rm -rf $$($(1)_dir)/rtl
	cp -r rtl $$($(1)_dir)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $$($(1)_dir) < $$($(1)_patch)
	touch $$@

# Design description for the revision's sign-off: the base's, with the patched RTL
$$($(1)_dir)/design.json: design.json $$($(1)_dir)/rtl/patched
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [f"$$($(1)_dir)/" + name for name in design["files"]] + \
	  [f"$$($(1)_dir)/" + name for name in sys.argv[1:]]; \
	  json.dump(design, open("$$@", "w"), indent=2)' $$($(1)_added)

# Synthesis with the base's recipe
$$($(1)_dir)/synth.md5: $$($(1)_dir)/rtl/patched FORCE
	$$(call stamp,$$($(1)_rtl) $$(SDC_FILES) tools/synth.tcl)
$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.md5
	$$(run_synth)

# New cells and their connections to the base
$$($(1)_dir)/cone.md5: $$($(1)_dir)/synth.v FORCE
	$$(call stamp,$$($(1)_dir)/synth.v $$(BASE_BUILD)/final.v scripts/eco_cone.py)
$$($(1)_dir)/cone.tcl: $$($(1)_dir)/cone.md5
	$$(call timed,$$($(1)_dir)/logs/cone.log,python3 scripts/eco_cone.py --synth $$($(1)_dir)/synth.v \
	  --base $$(BASE_BUILD)/final.v --liberty $$(ECO_LIBERTY) --lef $$(MACRO_LEFS) --pins $$($(1)_pins) \
	  --prefix $(1) --output $$@)

# Layout edit on the routed base
$$($(1)_dir)/final.md5: $$($(1)_dir)/cone.tcl FORCE
	$$(call stamp,$$($(1)_dir)/cone.tcl $$(BASE_BUILD)/final.odb $$(BASE_BUILD)/final.spef \
	  $$(wildcard $$(BASE_BUILD)/groute.adjustments) flow/eco.tcl flow/net_procs.tcl $$(ROUTE_COMMON))
$$($(1)_dir)/final.odb: $$($(1)_dir)/final.md5
	$$(call run_layout,eco,eco,ECO_BASE=$$(BASE_BUILD) ECO_CONE=$$($(1)_dir)/cone.tcl ECO_ROOM=$$($(1)_room))
$$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef: $$($(1)_dir)/final.odb ;

# GDS, as the base's
$$($(1)_dir)/gds.md5: $$($(1)_dir)/final.odb FORCE
	$$(call stamp,$$($(1)_dir)/final.def flow/merge_gds.py)
$$($(1)_dir)/final.gds: $$($(1)_dir)/gds.md5
	$$(call timed,$$(BUILD)/logs/gds.log,$$(KLAYOUT) -zz -r flow/merge_gds.py -rd layout_def=$$(BUILD)/final.def \
	  -rd top=$$(DESIGN) -rd lyt=$$(PLATFORM_DIR)/sg13g2.lyt -rd map=$$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEFS)" -rd cells="$$(CELL_GDS) $$(MACRO_GDS)" \
	  -rd allow_empty='$$(SRAM_EMPTY_CELLS)' -rd gds=$$@)

# Hand-off views, as the base's, each mode's SDC and each corner's view in a session of its own
$$($(1)_dir)/handoff.md5: $$($(1)_dir)/final.odb FORCE
	$$(call stamp,$$($(1)_dir)/final.odb $$($(1)_dir)/final.spef flow/handoff.tcl flow/timing_model.tcl \
	  flow/settings.tcl $$(SDC_FILES))
$$(addprefix $$($(1)_dir)/handoff/$$(DESIGN),.lef .v _func.sdc) $$($(1)_dir)/timing_model.sdc &: $$($(1)_dir)/handoff.md5
	$$(call run_layout,handoff,handoff_func,HANDOFF_MODE=func)
$$($(1)_dir)/handoff/$$(DESIGN)_shift.sdc: $$($(1)_dir)/handoff.md5
	$$(call run_layout,handoff,handoff_shift,HANDOFF_MODE=shift)
$$($(1)_dir)/handoff/$$(DESIGN)_%.lib $$($(1)_dir)/handoff/$$(DESIGN)_%.spef: $$($(1)_dir)/timing_model.sdc
	$$(call run_layout,timing_model,timing_model_$$*,MODEL_CORNER=$$*)
$$($(1)_dir)/handoff/$$(DESIGN).gds: $$($(1)_dir)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach eco,eco1 eco2,$(eval $(call eco_rules,$(eco))))

# IDLE POWER OF THE REVISIONS
# The base's check on each revision's final layout, with the activity and logs in a folder of its own
.PHONY: eco1-idle-power eco2-idle-power
eco1-idle-power eco2-idle-power: %-idle-power:
	$(MAKE) --no-print-directory check-idle-power CHECKS_DIR=$(CHECKS_DIR)/$* POWER_NETLIST=$($*_dir)/final.v \
	  POWER_DEF=$($*_dir)/final.def POWER_SPEF=$($*_dir)/final.spef

# METAL-ONLY REVISION OF THE 150 MHZ GRADE
# ECO one on the grade's spare cells (make x16-150-eco1, which runs these rules with the grade's
# settings): the patched RTL is synthesized onto the spare kinds, its new logic is mapped onto
# free spares of the routed grade, and the touched nets are routed on the lower metals in a
# session of their own, every other wire held.
SPARE_ECO_DIR := build/alwar_ssq_x16_150_eco1
# ECO one with its offer registered, so that no spare lies between flops and the hook (doc/plan.rst,
# "Registered write-first decision"); make eco1-same-ports compares its outputs with ECO one's
SPARE_ECO_PATCH := $(ECO_PATCHES)/eco1_registered.patch
SPARE_KINDS = $(sort $(shell sed -n '/^set spare_\(room_cells\|kit\) {/,/^}/p' flow/settings_x16_150.tcl | \
  grep -o 'sg13g2_[a-z0-9_]*'))
# The room holds 100 xnor2 and 12 xor2, so the compares map onto xnor2 alone: with both kinds
# allowed, synthesis chose 36 xor2 and the mapping took two dozen from kits far from the arbiter.
SPARE_SYNTH_EXCLUDED := sg13g2_xor2_1
SPARE_SYNTH_CELLS = $(filter-out sg13g2_sdf% $(SPARE_SYNTH_EXCLUDED),$(SPARE_KINDS)) \
  $(foreach flop,$(filter sg13g2_sdf%,$(SPARE_KINDS)),$(subst sg13g2_sdf,sg13g2_df,$(flop))) sg13g2_tielo sg13g2_tiehi
spare_eco_sources := $(RTL_FILES)
spare_eco_rtl := $(addprefix $(SPARE_ECO_DIR)/,$(RTL_FILES))

.PHONY: spare-eco1 spare-eco1-handoff
spare-eco1: $(SPARE_ECO_DIR)/final.odb $(SPARE_ECO_DIR)/final.gds $(SPARE_ECO_DIR)/design.json
spare-eco1-handoff: $(SPARE_ECO_DIR)/handoff/$(DESIGN).gds \
  $(addprefix $(SPARE_ECO_DIR)/handoff/$(DESIGN),.lef .v _func.sdc _shift.sdc) \
  $(foreach corner,slow typ fast,$(addprefix $(SPARE_ECO_DIR)/handoff/$(DESIGN)_$(corner),.lib .spef))

$(SPARE_ECO_DIR)/%: override BUILD := $(SPARE_ECO_DIR)
$(SPARE_ECO_DIR)/synth.v: RTL_FILES := $(spare_eco_rtl)

$(SPARE_ECO_DIR)/rtl.md5: FORCE
	$(call stamp,$(spare_eco_sources) $(SPARE_ECO_PATCH))
$(SPARE_ECO_DIR)/rtl/patched: $(SPARE_ECO_DIR)/rtl.md5
	rm -rf $(SPARE_ECO_DIR)/rtl
	cp -r rtl $(SPARE_ECO_DIR)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(SPARE_ECO_DIR) < $(SPARE_ECO_PATCH)
	touch $@

$(SPARE_ECO_DIR)/design.json: $(DESIGN_JSON) $(SPARE_ECO_DIR)/rtl/patched
	python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	  design["files"] = ["$(SPARE_ECO_DIR)/" + name for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Synthesis on the spare kinds alone
$(SPARE_ECO_DIR)/synth.md5: $(SPARE_ECO_DIR)/rtl/patched FORCE
	$(call stamp,$(spare_eco_rtl) $(SDC_FILES) tools/synth.tcl flow/settings_x16_150.tcl eco/eco.mk)
$(SPARE_ECO_DIR)/synth.v: $(SPARE_ECO_DIR)/synth.md5
	$(call run_synth_on,$(SPARE_SYNTH_CELLS))

$(SPARE_ECO_DIR)/cone.md5: $(SPARE_ECO_DIR)/synth.v FORCE
	$(call stamp,$(SPARE_ECO_DIR)/synth.v $(BASE_BUILD)/final.v scripts/eco_cone.py)
$(SPARE_ECO_DIR)/cone.tcl: $(SPARE_ECO_DIR)/cone.md5
	$(call timed,$(SPARE_ECO_DIR)/logs/cone.log,python3 scripts/eco_cone.py --synth $(SPARE_ECO_DIR)/synth.v \
	  --base $(BASE_BUILD)/final.v --liberty $(ECO_LIBERTY) --lef $(MACRO_LEFS) --pins $(eco1_pins) \
	  --prefix eco1 --keep-buffers --output $@)

# Mapping onto spares, routing in a session of its own, splicing and checks
$(SPARE_ECO_DIR)/edit.md5: $(SPARE_ECO_DIR)/cone.tcl FORCE
	$(call stamp,$(SPARE_ECO_DIR)/cone.tcl $(BASE_BUILD)/final.odb flow/eco_spares.tcl flow/net_procs.tcl $(SETTINGS))
$(SPARE_ECO_DIR)/eco_edit.def $(SPARE_ECO_DIR)/eco_touched.txt &: $(SPARE_ECO_DIR)/edit.md5
	$(call run_layout,eco_spares,eco_spares,ECO_BASE=$(BASE_BUILD) ECO_CONE=$(SPARE_ECO_DIR)/cone.tcl)
$(SPARE_ECO_DIR)/route.md5: $(SPARE_ECO_DIR)/eco_edit.def FORCE
	$(call stamp,$(SPARE_ECO_DIR)/eco_edit.def $(SPARE_ECO_DIR)/eco_touched.txt flow/eco_route.tcl $(SETTINGS))
$(SPARE_ECO_DIR)/eco_route.def: $(SPARE_ECO_DIR)/route.md5
	$(call run_layout,eco_route,eco_route)
$(SPARE_ECO_DIR)/eco_spliced.def: $(SPARE_ECO_DIR)/eco_route.def flow/splice_nets.py
	$(call timed,$(SPARE_ECO_DIR)/logs/splice.log,python3 flow/splice_nets.py --edited $(SPARE_ECO_DIR)/eco_edit.def \
	  --routed $< --nets $(SPARE_ECO_DIR)/eco_touched.txt --output $@)
$(SPARE_ECO_DIR)/final.md5: $(SPARE_ECO_DIR)/eco_spliced.def FORCE
	$(call stamp,$(SPARE_ECO_DIR)/eco_spliced.def flow/eco_finish.tcl $(ROUTE_COMMON))
$(SPARE_ECO_DIR)/final.odb: $(SPARE_ECO_DIR)/final.md5
	$(call run_layout,eco_finish,eco_finish)
$(SPARE_ECO_DIR)/final.def $(SPARE_ECO_DIR)/final.v $(SPARE_ECO_DIR)/final.spef: $(SPARE_ECO_DIR)/final.odb ;

$(SPARE_ECO_DIR)/gds.md5: $(SPARE_ECO_DIR)/final.odb FORCE
	$(call stamp,$(SPARE_ECO_DIR)/final.def flow/merge_gds.py)
$(SPARE_ECO_DIR)/final.gds: $(SPARE_ECO_DIR)/gds.md5
	$(call merge_gds,$(SPARE_ECO_DIR)/logs/gds.log,$(SPARE_ECO_DIR)/final.def,$@)

$(SPARE_ECO_DIR)/handoff.md5: $(SPARE_ECO_DIR)/final.odb FORCE
	$(call stamp,$(SPARE_ECO_DIR)/final.odb $(SPARE_ECO_DIR)/final.spef flow/handoff.tcl flow/timing_model.tcl \
	  flow/spef_scale.tcl $(SETTINGS) $(SDC_FILES))
$(addprefix $(SPARE_ECO_DIR)/handoff/$(DESIGN),.lef .v _func.sdc) $(SPARE_ECO_DIR)/timing_model.sdc &: \
  $(SPARE_ECO_DIR)/handoff.md5
	$(call run_layout,handoff,handoff_func,HANDOFF_MODE=func)
$(SPARE_ECO_DIR)/handoff/$(DESIGN)_shift.sdc: $(SPARE_ECO_DIR)/handoff.md5
	$(call run_layout,handoff,handoff_shift,HANDOFF_MODE=shift)
$(SPARE_ECO_DIR)/handoff/$(DESIGN)_%.lib $(SPARE_ECO_DIR)/handoff/$(DESIGN)_%.spef: $(SPARE_ECO_DIR)/timing_model.sdc
	$(call run_layout,timing_model,timing_model_$*,MODEL_CORNER=$*)
$(SPARE_ECO_DIR)/handoff/$(DESIGN).gds: $(SPARE_ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Own checks of the revision, each on its final layout or views, beside the grade's in a folder
# of their own: clocks, scan shift, reset release, timing views, idle power, the trunk rule's
# spacing, the pins against the derivative's and the GDS layers against the grade's.
SPARE_ECO_CHECKS_DIR := build/checks_x16_150_eco1
SPARE_ECO_CHECK_VARIABLES = CHECKS_DIR=$(SPARE_ECO_CHECKS_DIR) CLOCKS_FINAL_DEF=$(SPARE_ECO_DIR)/final.def \
  CLOCKS_FINAL_SPEF=$(SPARE_ECO_DIR)/final.spef SCAN_NETLIST=$(SPARE_ECO_DIR)/final.v \
  POWER_NETLIST=$(SPARE_ECO_DIR)/final.v POWER_DEF=$(SPARE_ECO_DIR)/final.def POWER_SPEF=$(SPARE_ECO_DIR)/final.spef \
  NDR_DEF=$(SPARE_ECO_DIR)/final.def
.PHONY: spare-eco1-checks spare-eco1-checks-faults check-views-spare-eco1 check-reset-release-spare-eco1 \
  check-same-pins-spare-eco1
spare-eco1-checks:
	$(MAKE) --no-print-directory -k $(SPARE_ECO_CHECK_VARIABLES) check-clocks-final check-scan-shift check-idle-power \
	  check-ndr-spacing check-views-spare-eco1 check-reset-release-spare-eco1 check-same-pins-spare-eco1 report-layer-diff
spare-eco1-checks-faults:
	$(MAKE) --no-print-directory -k CHECKS_DIR=$(SPARE_ECO_CHECKS_DIR) report-layer-diff-fault

check-views-spare-eco1: $(SPARE_ECO_DIR)/final.def \
  $(foreach corner,slow typ fast,$(addprefix $(SPARE_ECO_DIR)/handoff/$(DESIGN)_$(corner),.lib .spef))
	$(call views_all,x16_150_eco1,$(SPARE_ECO_DIR))
check-reset-release-spare-eco1: $(SPARE_ECO_DIR)/final.def $(SPARE_ECO_DIR)/handoff/$(DESIGN)_slow.spef \
  $(SPARE_ECO_DIR)/handoff/$(DESIGN)_fast.spef
	$(call release_both,x16_150_eco1,$(SPARE_ECO_DIR))
check-same-pins-spare-eco1: build/alwar_ssq_x16/handoff/alwar_ssq_x16.lef $(SPARE_ECO_DIR)/handoff/$(DESIGN).lef
	@mkdir -p $(SPARE_ECO_CHECKS_DIR)/logs
	scripts/check_same_pins.py $^ > $(SPARE_ECO_CHECKS_DIR)/logs/same_pins.log 2>&1; code=$$?; \
	  cat $(SPARE_ECO_CHECKS_DIR)/logs/same_pins.log; test $$code = 0 && \
	  grep -q '^SAME_PINS CHECK PASSED' $(SPARE_ECO_CHECKS_DIR)/logs/same_pins.log
