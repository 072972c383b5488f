OPENROAD ?= openroad
CHECKS_DIR ?= build/checks
CHECKS_THREADS := 4
CHECKS_NOISE := ^(\[(INFO|WARNING) |OpenROAD |Features included|This program is|Components of this)

# KIT MODELS
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELL_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM_MODELS := \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# LAYOUT FILES
# Each DEF and netlist is written by the stage whose database it sits beside.
$(BUILD)/scan.v: $(BUILD)/scan.odb
$(BUILD)/pdn.def: $(BUILD)/pdn.odb
$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/stitch.v $(BUILD)/stitch.def $(BUILD)/reports/scan_chains.rpt: $(BUILD)/stitch.odb
$(BUILD)/cts.def: $(BUILD)/cts.odb
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

OUTLINE_NETLIST ?= $(BUILD)/scan.v
OUTLINE_DEF ?= $(BUILD)/pdn.def
OUTLINE_FAULT_DEF ?= tests/cases/outline_square.def
CLOCKS_DEF ?= $(BUILD)/cts.def
CLOCKS_FINAL_DEF ?= $(BUILD)/final.def
CLOCKS_FINAL_SPEF ?= $(BUILD)/final.spef
ECO_PLACED_DEF ?= $(BUILD)/place.def
ECO_FINAL_DEF ?= $(BUILD)/final.def
SCAN_NETLIST ?= $(BUILD)/stitch.v
SCAN_DEF ?= $(BUILD)/stitch.def
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DEF ?= $(BUILD)/final.def
POWER_SPEF ?= $(BUILD)/final.spef

# $(call checks_run,LOG,COMMAND) runs a check into LOG, shows its own lines and keeps its exit
# code beside the log.
define checks_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; echo $$? > $(1).code; grep -v -E '$(CHECKS_NOISE)' $(1) || true
endef

# $(call checks_openroad,LOG,VARIABLES,SCRIPT)
checks_openroad = $(call checks_run,$(1),env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  THREADS=$(CHECKS_THREADS) BUILD_DIR=$(BUILD) VARIANT_SETTINGS=$(VARIANT_SETTINGS) $(2) $(OPENROAD) -no_init -exit $(3))

# $(call checks_expect_pass,LOG,NAME) passes on exit 0 with the check's own pass line.
define checks_expect_pass
	@if [ "$$(cat $(1).code)" = 0 ] && grep -q "^$(2) CHECK PASSED" $(1); then :; else \
	  echo "$(2) check failed or did not run, see $(1)"; exit 1; fi
endef

# $(call checks_expect_fault,LOG,NAME,PATTERN) passes only when the check fails once, on the
# line that the bad case was made for.
define checks_expect_fault
	@if [ "$$(cat $(1).code)" = 1 ] && grep -q "^$(2) CHECK FAILED (1)" $(1) && grep -Eq "^FAIL $(3)" $(1); then \
	  echo "$(2) fault: the bad case fails as it should"; else \
	  echo "$(2) fault: the bad case did not fail for its reason, see $(1)"; exit 1; fi
endef

.PHONY: checks checks-faults check-outline check-outline-fault check-clocks check-clocks-final check-clocks-fault
.PHONY: check-eco-room check-eco-room-final check-eco-room-fault check-scan-shift check-scan-shift-fault
.PHONY: idle-power-activity check-idle-power check-idle-power-fault check-eco-dry-run check-eco-dry-run-fault
checks: check-outline check-clocks check-clocks-final check-eco-room check-eco-room-final check-scan-shift \
  check-eco-dry-run check-views check-views-eco1 check-views-eco2 check-reset-release check-reset-release-eco1 \
  check-reset-release-eco2
checks-faults: check-outline-fault check-clocks-fault check-eco-room-fault check-scan-shift-fault \
  check-eco-dry-run-fault check-views-fault check-reset-release-fault check-idle-power-fault

# OUTLINE
check-outline: $(OUTLINE_NETLIST) $(OUTLINE_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/outline.log,OUTLINE_NETLIST=$(OUTLINE_NETLIST) \
	  OUTLINE_DEF=$(OUTLINE_DEF),scripts/check_outline.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/outline.log,OUTLINE)

check-outline-fault: $(OUTLINE_NETLIST)
	$(call checks_openroad,$(CHECKS_DIR)/logs/outline_fault.log,OUTLINE_NETLIST=$(OUTLINE_NETLIST) \
	  OUTLINE_DEF=$(OUTLINE_FAULT_DEF),scripts/check_outline.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/outline_fault.log,OUTLINE,aspect: )

# CLOCK TREE
# After the tree with parasitics from placement, and on the final layout with extracted ones
check-clocks: $(CLOCKS_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/clocks.log,CLOCKS_DEF=$(CLOCKS_DEF),scripts/check_clocks.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/clocks.log,CLOCKS)

check-clocks-final: $(CLOCKS_FINAL_DEF) $(CLOCKS_FINAL_SPEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/clocks_final.log,CLOCKS_DEF=$(CLOCKS_FINAL_DEF) \
	  CLOCKS_SPEF=$(CLOCKS_FINAL_SPEF),scripts/check_clocks.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/clocks_final.log,CLOCKS)

check-clocks-fault: $(CLOCKS_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/clock_leaf_overfull_case.log,CASE_IN=$(CLOCKS_DEF) \
	  CASE_OUT=$(CHECKS_DIR)/clock_leaf_overfull.def,tests/cases/clock_leaf_overfull.tcl)
	$(call checks_openroad,$(CHECKS_DIR)/logs/clocks_fault.log,CLOCKS_DEF=$(CHECKS_DIR)/clock_leaf_overfull.def,\
	  scripts/check_clocks.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/clocks_fault.log,CLOCKS,eco arbiter: .* largest 7 sinks)

# ECO ROOM
check-eco-room: $(ECO_PLACED_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_room_placed.log,ECO_DEF=$(ECO_PLACED_DEF),scripts/check_eco_room.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/eco_room_placed.log,ECO_ROOM)

check-eco-room-final: $(ECO_FINAL_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_room_final.log,ECO_DEF=$(ECO_FINAL_DEF),scripts/check_eco_room.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/eco_room_final.log,ECO_ROOM)

check-eco-room-fault: $(ECO_PLACED_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_room_crowded_case.log,CASE_IN=$(ECO_PLACED_DEF) \
	  CASE_OUT=$(CHECKS_DIR)/eco_room_crowded.def,tests/cases/eco_room_crowded.tcl)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_room_fault.log,ECO_DEF=$(CHECKS_DIR)/eco_room_crowded.def,\
	  scripts/check_eco_room.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/eco_room_fault.log,ECO_ROOM,eco arbiter: )

# ECO DRY RUN
# The bad case leaves the lane room out, so that only the packed arbiter room can fail.
check-eco-dry-run: $(ECO_FINAL_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_dry_run.log,ECO_DEF=$(ECO_FINAL_DEF),scripts/check_eco_dry_run.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/eco_dry_run.log,ECO_DRY_RUN)

check-eco-dry-run-fault: $(ECO_FINAL_DEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_room_packed_case.log,CASE_IN=$(ECO_FINAL_DEF) \
	  CASE_OUT=$(CHECKS_DIR)/eco_room_packed.def,tests/cases/eco_room_packed.tcl)
	$(call checks_openroad,$(CHECKS_DIR)/logs/eco_dry_run_fault.log,ECO_DEF=$(CHECKS_DIR)/eco_room_packed.def \
	  ECO_ROOMS=arbiter,scripts/check_eco_dry_run.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/eco_dry_run_fault.log,ECO_DRY_RUN,eco arbiter room: )

# SCAN SHIFT
CHECKS_SCAN = python3 scripts/check_scan_shift.py --report $(SCAN_REPORT) --liberty $(CHECKS_CELL_LIBERTY) \
  --models $(CHECKS_SRAM_MODELS) --dut $(DESIGN) --threads $(CHECKS_THREADS)

check-scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	$(call checks_run,$(CHECKS_DIR)/logs/scan_shift.log,$(CHECKS_SCAN) --netlist $(SCAN_NETLIST) \
	  --build $(CHECKS_DIR)/scan)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/scan_shift.log,SCAN_SHIFT)

check-scan-shift-fault: $(SCAN_DEF) $(SCAN_REPORT)
	$(call checks_openroad,$(CHECKS_DIR)/logs/scan_chain_skip_case.log,CASE_IN=$(SCAN_DEF) \
	  CASE_OUT=$(CHECKS_DIR)/scan_chain_skip.v,tests/cases/scan_chain_skip.tcl)
	$(call checks_run,$(CHECKS_DIR)/logs/scan_shift_fault.log,$(CHECKS_SCAN) \
	  --netlist $(CHECKS_DIR)/scan_chain_skip.v --build $(CHECKS_DIR)/scan_fault)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/scan_shift_fault.log,SCAN_SHIFT,chain 3: )

# IDLE POWER (outside CI)
# The testbench runs on the final netlist twice for each window, the windows side by side. The
# revisions run the same check on their own layouts (eco1-idle-power and eco2-idle-power).
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
ACTIVITY_DIR := $(CHECKS_DIR)/activity
POWER_RUNS := workload idle recovery
POWER_ACTIVITY = WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.saif IDLE_SAIF=$(ACTIVITY_DIR)/idle.saif \
  RECOVERY_SAIF=$(ACTIVITY_DIR)/recovery.saif

idle-power-activity: $(ACTIVITY_DIR)/activity.done
$(ACTIVITY_DIR)/activity.done: $(POWER_NETLIST) $(BENCH_FILES) scripts/bench_activity.py scripts/activity_main.cpp \
    scripts/cell_models.py
	@rm -f $@
	python3 scripts/bench_activity.py --netlist $(POWER_NETLIST) --bench $(BENCH_FILES) --dut $(DESIGN) \
	  --liberty $(CHECKS_CELL_LIBERTY) --models $(CHECKS_SRAM_MODELS) --threads $(CHECKS_THREADS) \
	  --runs $(POWER_RUNS) --period-ns $(CLK_PERIOD_NS) --build $(ACTIVITY_DIR)
	touch $@

check-idle-power: $(ACTIVITY_DIR)/activity.done $(POWER_DEF) $(POWER_SPEF)
	$(call checks_openroad,$(CHECKS_DIR)/logs/idle_power.log,POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(POWER_SPEF) $(POWER_ACTIVITY),scripts/check_idle_power.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/idle_power.log,IDLE_POWER)

# Two bad cases: idle clocks that run as in the workload, and recovery activity with half its
# nets missing.
check-idle-power-fault: $(ACTIVITY_DIR)/activity.done $(POWER_DEF) $(POWER_SPEF)
	python3 tests/cases/idle_clocks_running.py $(ACTIVITY_DIR)/idle.saif $(ACTIVITY_DIR)/workload.saif \
	  $(CHECKS_DIR)/idle_clocks_running.saif
	$(call checks_openroad,$(CHECKS_DIR)/logs/idle_power_fault.log,POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(POWER_SPEF) $(POWER_ACTIVITY) IDLE_SAIF=$(CHECKS_DIR)/idle_clocks_running.saif,\
	  scripts/check_idle_power.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/idle_power_fault.log,IDLE_POWER,idle power: )
	python3 tests/cases/activity_nets_dropped.py $(ACTIVITY_DIR)/recovery.saif $(CHECKS_DIR)/recovery_nets_dropped.saif
	$(call checks_openroad,$(CHECKS_DIR)/logs/recovery_power_fault.log,POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(POWER_SPEF) $(POWER_ACTIVITY) RECOVERY_SAIF=$(CHECKS_DIR)/recovery_nets_dropped.saif,\
	  scripts/check_idle_power.tcl)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/recovery_power_fault.log,IDLE_POWER,activity recovery: )

# HAND-OFF TIMING VIEWS
# Each corner's Liberty view against the block timed with that corner's parasitics, for the base
# and each ECO revision. The bad case, the slow view written from the nominal parasitics, is
# written from the routed database, so it runs as a layout step.
VIEWS_CORNERS := slow typ fast

# $(call checks_views,LOG,CORNER,LIBERTY[,FOLDER])
checks_views = $(call checks_openroad,$(CHECKS_DIR)/logs/$(1).log,VIEWS_CORNER=$(2) \
  VIEWS_DEF=$(or $(4),$(BUILD))/final.def VIEWS_SPEF=$(or $(4),$(BUILD))/handoff/$(DESIGN)_$(2).spef \
  VIEWS_SDC=$(or $(4),$(BUILD))/timing_model.sdc VIEWS_LIBERTY=$(3) VIEWS_REPORT=$(CHECKS_DIR)/$(1).rpt,\
  scripts/check_views.tcl)

# $(call views_all,NAME,FOLDER)
define views_all
	$(foreach corner,$(VIEWS_CORNERS),
	$(call checks_views,views_$(1)_$(corner),$(corner),$(2)/handoff/$(DESIGN)_$(corner).lib,$(2))
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/views_$(1)_$(corner).log,VIEWS))
endef

.PHONY: check-views check-views-fault check-views-eco1 check-views-eco2
check-views: $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(BUILD)/handoff/$(DESIGN)_$(corner),.lib .spef)) \
  $(BUILD)/final.def
	$(call views_all,$(DESIGN),$(BUILD))

check-views-eco1 check-views-eco2: check-views-%: $(ECO_BUILD_ROOT)/%/final.def \
  $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(ECO_BUILD_ROOT)/%/handoff/$(DESIGN)_$(corner),.lib .spef))
	$(call views_all,$*,$(ECO_BUILD_ROOT)/$*)

check-views-fault: $(BUILD)/handoff/$(DESIGN)_slow.spef $(BUILD)/final.def
	$(call run_layout,../tests/cases/view_nominal_rc,view_nominal_rc_case,CASE_OUT=$(CHECKS_DIR)/view_nominal_rc.lib)
	$(call checks_views,views_fault,slow,$(CHECKS_DIR)/view_nominal_rc.lib)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/views_fault.log,VIEWS,slow differences: )

# RESET RELEASE
# hresetn against hclk with the AHB-Lite budget, at the slow corner with maximum RC and at the
# fast corner with minimum RC, on the final layout of each revision. The bad case releases it
# before the edge, which must break removal.

# $(call checks_release,LOG,FOLDER,CORNER[,SDC])
checks_release = $(call checks_openroad,$(CHECKS_DIR)/logs/$(1).log,RELEASE_DEF=$(2)/final.def \
  RELEASE_SPEF=$(2)/handoff/$(DESIGN)_$(3).spef RELEASE_CORNER=$(3) $(if $(4),RELEASE_SDC=$(4)),\
  scripts/check_reset_release.tcl)

# $(call release_both,NAME,FOLDER)
define release_both
	$(call checks_release,reset_release_$(1)_slow,$(2),slow)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/reset_release_$(1)_slow.log,RESET_RELEASE)
	$(call checks_release,reset_release_$(1)_fast,$(2),fast)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/reset_release_$(1)_fast.log,RESET_RELEASE)
endef

.PHONY: check-reset-release check-reset-release-fault check-reset-release-eco1 check-reset-release-eco2
check-reset-release: $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN)_slow.spef $(BUILD)/handoff/$(DESIGN)_fast.spef
	$(call release_both,$(DESIGN),$(BUILD))

check-reset-release-eco1 check-reset-release-eco2: check-reset-release-%: $(ECO_BUILD_ROOT)/%/final.def \
  $(ECO_BUILD_ROOT)/%/handoff/$(DESIGN)_slow.spef $(ECO_BUILD_ROOT)/%/handoff/$(DESIGN)_fast.spef
	$(call release_both,$*,$(ECO_BUILD_ROOT)/$*)

check-reset-release-fault: $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN)_fast.spef
	$(call checks_release,reset_release_fault,$(BUILD),fast,tests/cases/reset_release_early.sdc)
	@if [ "$$(cat $(CHECKS_DIR)/logs/reset_release_fault.log.code)" = 1 ] && \
	  grep -q "^FAIL removal: " $(CHECKS_DIR)/logs/reset_release_fault.log; then \
	  echo "RESET_RELEASE fault: the bad case fails as it should"; else \
	  echo "RESET_RELEASE fault: the bad case did not fail for its reason, see $(CHECKS_DIR)/logs/reset_release_fault.log"; \
	  exit 1; fi

# RESET TREE
# A balanced core reset, where the flow builds one (RESET_TREE=1): every sink at one depth, the
# spread bounded, recovery at the slow corner and removal at the fast one, each corner in its own
# session with its SPEF. The block's released layout, whose reset repair buffered as it came,
# is the bad case.
RESET_TREE_BAD ?= build/alwar_ssq

# $(call checks_tree,LOG,FOLDER,DESIGN,CORNER)
checks_tree = $(call checks_openroad,$(CHECKS_DIR)/logs/$(1).log,TREE_DEF=$(2)/final.def \
  TREE_SPEF=$(2)/handoff/$(3)_$(4).spef TREE_CORNER=$(4) TREE_REPORT=$(CHECKS_DIR)/$(1).rpt,\
  scripts/check_reset_tree.tcl)

.PHONY: check-reset-tree check-reset-tree-fault
check-reset-tree: $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN)_slow.spef $(BUILD)/handoff/$(DESIGN)_fast.spef
	$(call checks_tree,reset_tree_slow,$(BUILD),$(DESIGN),slow)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/reset_tree_slow.log,RESET_TREE)
	$(call checks_tree,reset_tree_fast,$(BUILD),$(DESIGN),fast)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/reset_tree_fast.log,RESET_TREE)

check-reset-tree-fault:
	$(call checks_tree,reset_tree_fault,$(RESET_TREE_BAD),alwar_ssq,slow)
	@if [ "$$(cat $(CHECKS_DIR)/logs/reset_tree_fault.log.code)" = 1 ] && \
	  grep -q "^FAIL depth: " $(CHECKS_DIR)/logs/reset_tree_fault.log; then \
	  echo "RESET_TREE fault: the bad case fails as it should"; else \
	  echo "RESET_TREE fault: the bad case did not fail for its reason, see $(CHECKS_DIR)/logs/reset_tree_fault.log"; \
	  exit 1; fi

# FLOORPLAN AND READ REPORTS
# Figures for the plan: the macro columns, each channel's tracks after the grid and the lane room,
# and the worst read of each coefficient bank at the slow corner.
.PHONY: report-channels report-bank-reads report-slack-classes report-slack-classes-final report-fill report-coupling
report-channels: $(BUILD)/pdn.def
	@rm -f $(BUILD)/reports/channels.rpt
	$(call checks_openroad,$(BUILD)/logs/report_channels.log,CHANNELS_DEF=$(BUILD)/pdn.def \
	  CHANNELS_REPORT=$(BUILD)/reports/channels.rpt,scripts/report_channels.tcl)
	@test "$$(cat $(BUILD)/logs/report_channels.log.code)" = 0 && test -s $(BUILD)/reports/channels.rpt

report-bank-reads: $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN)_slow.spef
	@rm -f $(BUILD)/reports/bank_reads.rpt
	$(call checks_openroad,$(BUILD)/logs/report_bank_reads.log,READS_DEF=$(BUILD)/final.def \
	  READS_SPEF=$(BUILD)/handoff/$(DESIGN)_slow.spef READS_BANKS="u_cb0 u_cb1" \
	  READS_REPORT=$(BUILD)/reports/bank_reads.rpt,scripts/report_bank_reads.tcl)
	@test "$$(cat $(BUILD)/logs/report_bank_reads.log.code)" = 0 && test -s $(BUILD)/reports/bank_reads.rpt

# Setup endpoints by class (the bank reads, the issue decision, the root gates' enables, the
# port paths, register reads and crossings): at placement with ideal clocks, and on the final
# layout with its slow-corner parasitics.
CLASSES_PLACED_DEF ?= $(BUILD)/$(STITCH_FROM).def
report-slack-classes: $(CLASSES_PLACED_DEF)
	@rm -f $(BUILD)/reports/slack_classes_place.rpt
	$(call checks_openroad,$(BUILD)/logs/report_slack_classes_place.log,CLASSES_DEF=$(CLASSES_PLACED_DEF) \
	  CLASSES_REPORT=$(BUILD)/reports/slack_classes_place.rpt,scripts/report_slack_classes.tcl)
	@test "$$(cat $(BUILD)/logs/report_slack_classes_place.log.code)" = 0 && test -s $(BUILD)/reports/slack_classes_place.rpt

report-slack-classes-final: $(BUILD)/final.def $(BUILD)/handoff/$(DESIGN)_slow.spef
	@rm -f $(BUILD)/reports/slack_classes_final.rpt
	$(call checks_openroad,$(BUILD)/logs/report_slack_classes_final.log,CLASSES_DEF=$(BUILD)/final.def \
	  CLASSES_SPEF=$(BUILD)/handoff/$(DESIGN)_slow.spef CLASSES_REPORT=$(BUILD)/reports/slack_classes_final.rpt,\
	  scripts/report_slack_classes.tcl)
	@test "$$(cat $(BUILD)/logs/report_slack_classes_final.log.code)" = 0 && test -s $(BUILD)/reports/slack_classes_final.rpt

# Decap and fill cells by region of the floorplan, on the final layout
report-fill: $(BUILD)/final.def
	@rm -f $(BUILD)/reports/fill.rpt
	$(call checks_openroad,$(BUILD)/logs/report_fill.log,FILL_DEF=$(BUILD)/final.def FILL_REPORT=$(BUILD)/reports/fill.rpt,\
	  scripts/report_fill.tcl)
	@test "$$(cat $(BUILD)/logs/report_fill.log.code)" = 0 && test -s $(BUILD)/reports/fill.rpt

# Coupling capacitance of the clock trunks (the ports' nets and the tree's nets above its
# leaves) and of the reset tree's root and top three levels, from the final extraction
COUPLING_NETS := clk hclk 'clknet_[0-9]*' 'reset_tree_5_*_net' 'reset_tree_4_*_net' 'reset_tree_3_*_net'
report-coupling: $(BUILD)/final.spef $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports
	python3 scripts/report_coupling.py --spef $(BUILD)/final.spef --def $(BUILD)/final.def --net-of reset_tree_5_0:A \
	  --nets $(COUPLING_NETS) --report $(BUILD)/reports/coupling.rpt | grep '^all'

# NON-DEFAULT RULE SPACING
# Every net routed by a non-default rule, on the final layout: how far it runs beside another net's
# wire on the same layer, closer than the rule's spacing. Sign-off holds these nets to the LEF's
# minimum spacing only. The bad case lays a crossbar wire at the minimum spacing along a net of
# the reset tree's fourth level.
NDR_DEF ?= $(BUILD)/final.def
CHECKS_NDR = python3 scripts/check_ndr_spacing.py --lef $(TECH_LEF)

.PHONY: check-ndr-spacing check-ndr-spacing-fault
check-ndr-spacing: $(NDR_DEF)
	$(call checks_run,$(CHECKS_DIR)/logs/ndr_spacing.log,$(CHECKS_NDR) --def $(NDR_DEF) \
	  --report $(CHECKS_DIR)/ndr_spacing.rpt --neighbours $(CHECKS_DIR)/ndr_neighbours.txt)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/ndr_spacing.log,NDR_SPACING)

check-ndr-spacing-fault: $(NDR_DEF)
	@mkdir -p $(CHECKS_DIR)/logs
	python3 tests/cases/ndr_neighbour.py $(NDR_DEF) $(CHECKS_DIR)/ndr_neighbour.def
	$(call checks_run,$(CHECKS_DIR)/logs/ndr_spacing_fault.log,$(CHECKS_NDR) --def $(CHECKS_DIR)/ndr_neighbour.def \
	  --report $(CHECKS_DIR)/ndr_neighbour.rpt)
	$(call checks_expect_fault,$(CHECKS_DIR)/logs/ndr_spacing_fault.log,NDR_SPACING,close run: reset_tree_4_[0-9]+_net .* beside u_xbar.stray_lane_q)

# SPARE CELLS
# Spares by kind and region with their area, the utilization that they add, their clock pins per
# leaf and their share of the idle window's power.
.PHONY: report-spares
report-spares: $(ACTIVITY_DIR)/activity.done $(POWER_DEF) $(POWER_SPEF)
	@mkdir -p $(BUILD)/reports
	$(call checks_openroad,$(CHECKS_DIR)/logs/report_spares.log,SPARES_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  IDLE_SAIF=$(ACTIVITY_DIR)/idle.saif SPARES_REPORT=$(BUILD)/reports/spares.rpt,scripts/report_spares.tcl)
	$(call checks_expect_pass,$(CHECKS_DIR)/logs/report_spares.log,SPARES)
