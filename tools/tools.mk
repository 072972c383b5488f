# Synthesis is gatesyn and layout is laypnr, which runs the OpenROAD scripts in flow/.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# $(call timed,LOG,COMMAND) runs a step into its log, prints the wall time, and shows the end of
# the log if the step fails.
define timed
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
	  echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(1); echo "$(notdir $(basename $(1))) failed, see $(1)"; exit 1; \
	fi
endef

# SYNTHESIS
define run_synth
	$(call timed,$(BUILD)/logs/synth.log,env DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	  FLOW_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ REPORT_DIR=$(BUILD)/reports THREADS=$(THREADS) \
	  PDK_ROOT=$(PDK_ROOT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(GATESYN) tools/synth.tcl)
endef

# $(call run_synth_on,CELLS): synthesis onto the given cells alone, for a metal-only revision
define run_synth_on
	$(call timed,$(BUILD)/logs/synth.log,env DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	  FLOW_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ REPORT_DIR=$(BUILD)/reports THREADS=$(THREADS) SYNTH_CELLS="$(1)" \
	  PDK_ROOT=$(PDK_ROOT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(GATESYN) tools/synth.tcl)
endef

# Cells by module, from a build that keeps the units' hierarchy
define run_synth_modules
	$(call timed,$(BUILD)/logs/synth_modules.log,env DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	  FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(BUILD)/reports/modules THREADS=$(THREADS) \
	  PDK_ROOT=$(PDK_ROOT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(GATESYN) tools/synth.tcl modules)
endef

# LAYOUT
# $(call run_layout,STAGE[,LOG,SETTINGS]) runs flow/STAGE.tcl on the checkpoints in $(BUILD), into
# logs/LOG.log (logs/STAGE.log by default), with SETTINGS added to its environment.
define run_layout
	$(call timed,$(BUILD)/logs/$(or $(2),$(1)).log,env BUILD_DIR=$(BUILD) THREADS=$(THREADS) VARIANT_SETTINGS=$(VARIANT_SETTINGS) $(3) \
	  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl)
endef
