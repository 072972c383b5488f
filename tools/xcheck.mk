POPPY ?= poppy
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_BENCH := tests/xcheck/tb_xcheck.sv
XCHECK_FAULT := tests/cases/xcheck_wlast_no_reset.patch
XCHECK_THREADS := 4
XCHECK_TIMEOUT_S := 600

# KIT MODELS
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_MODEL_ARGS := -DFUNCTIONAL $(filter-out %/sg13g2_stdcell.v,$(XCHECK_MODELS)) \
  -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call xcheck_sim,NAME,DESIGN FILES,OPTIONS) writes NAME.f, runs the testbench into NAME.log
# and leaves its exit code in NAME.code.
define xcheck_sim
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' -DSSQ_DUT=$(DESIGN) $(3) $(XCHECK_MODEL_ARGS) $(XCHECK_BENCH) $(2) > $(XCHECK_DIR)/$(1).f
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT_S) $(POPPY) sim -f $(XCHECK_DIR)/$(1).f --top tb_xcheck --seed 1 \
	  --threads $(XCHECK_THREADS) > $(XCHECK_DIR)/$(1).log 2>&1; \
	code=$$?; echo $$code > $(XCHECK_DIR)/$(1).code; \
	echo "xcheck $(1): exit $$code in $$(( $$(date +%s) - start )) s"
endef

# A pass needs exit 0 and the bench's own pass line.
define xcheck_expect_pass
	@if [ "$$(cat $(XCHECK_DIR)/$(1).code)" = 0 ] && grep -q "^xcheck: passed" $(XCHECK_DIR)/$(1).log; then \
	  grep "^xcheck: passed" $(XCHECK_DIR)/$(1).log; touch $@; \
	else \
	  tail -20 $(XCHECK_DIR)/$(1).log; echo "xcheck $(1) failed, see $(XCHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-fault
xcheck: $(XCHECK_DIR)/rtl.pass $(XCHECK_DIR)/place.pass
xcheck-fault: $(XCHECK_DIR)/fault.pass

$(BUILD)/place.v: $(BUILD)/place.odb

# RTL AND PLACED NETLIST
$(XCHECK_DIR)/rtl.pass: $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_MODELS) tools/xcheck.mk
	@rm -f $@
	$(call xcheck_sim,rtl,$(RTL_FILES))
	$(call xcheck_expect_pass,rtl)

# The scan flops stay on their functional inputs, since the bench holds scan_en low.
$(XCHECK_DIR)/place.pass: $(BUILD)/place.v $(XCHECK_BENCH) $(XCHECK_MODELS) tools/xcheck.mk
	@rm -f $@
	$(call xcheck_sim,place,$(BUILD)/place.v,-nospecify)
	$(call xcheck_expect_pass,place)

# BAD CASE
# The patched RTL must fail, and on the output that the patch leaves without a reset.
$(XCHECK_DIR)/fault.pass: $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FAULT) tools/xcheck.mk
	@rm -rf $@ $(XCHECK_DIR)/fault
	@mkdir -p $(XCHECK_DIR)/fault
	cp --parents $(RTL_FILES) $(XCHECK_DIR)/fault
	patch -s -p1 -d $(XCHECK_DIR)/fault < $(XCHECK_FAULT)
	$(call xcheck_sim,fault,$(addprefix $(XCHECK_DIR)/fault/,$(RTL_FILES)))
	@if [ "$$(cat $(XCHECK_DIR)/fault.code)" != 0 ] && grep -q "xcheck: unknown m_axi_wlast" $(XCHECK_DIR)/fault.log; then \
	  grep "xcheck: unknown" $(XCHECK_DIR)/fault.log; echo "xcheck-fault: the bad case fails as it should"; touch $@; \
	else \
	  tail -20 $(XCHECK_DIR)/fault.log; echo "xcheck-fault: the bad case did not fail on m_axi_wlast"; exit 1; \
	fi
