# Bench at LANES = 12, run outside sign-off because the sign-off bench may not override a
# parameter. The top is a copy of the bench top with the parameter set on dut, made in the
# build folder. Behavioural models of the two library cells in the RTL are written there too,
# because the kit's cell models do not run in Verilator.

LANES12_DIR    := build/lanes12
LANES12_RUNS   := workload idle branch inplace axi ahb reset_core reset_fabric limits random mc
LANES12_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES12_MODELS := $(LANES12_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(LANES12_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(LANES12_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(LANES12_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LANES12_BENCH  := $(filter-out tb/tb_alwar_ssq.sv,$(shell cat tb/bench.f))

$(LANES12_DIR)/tb_alwar_ssq.sv: tb/tb_alwar_ssq.sv
	mkdir -p $(LANES12_DIR)
	sed 's/^  alwar_ssq dut (/  alwar_ssq #(.LANES(12)) dut (/' $< > $@
	grep -q 'LANES(12)' $@

$(LANES12_DIR)/cells.v:
	mkdir -p $(LANES12_DIR)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' \
	  'module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);' \
	  '  assign X = S ? A1 : A0;' \
	  'endmodule' > $@

$(LANES12_DIR)/obj/Vtb_alwar_ssq: $(LANES12_DIR)/tb_alwar_ssq.sv $(LANES12_DIR)/cells.v $(wildcard rtl/*.v) $(LANES12_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_alwar_ssq \
	  -Mdir $(LANES12_DIR)/obj +define+FUNCTIONAL $(LANES12_MODELS) $(LANES12_DIR)/cells.v \
	  $(wildcard rtl/*.v) $(LANES12_BENCH) $(LANES12_DIR)/tb_alwar_ssq.sv > $(LANES12_DIR)/build.log 2>&1

.PHONY: lanes12
lanes12: $(LANES12_DIR)/obj/Vtb_alwar_ssq
	@failed=0; for run in $(LANES12_RUNS) random+seed=2; do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  log=$(LANES12_DIR)/$$(echo $$run | tr '+=' '__').log; \
	  $< $$args +period_ns=7.299 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then echo "lanes12 $$run: pass"; else echo "lanes12 $$run: FAIL"; grep -m 1 'BENCH FAIL' $$log; failed=1; fi; \
	done; exit $$failed
