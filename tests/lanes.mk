# Bench at other lane counts, and with the probes, run outside sign-off because the sign-off
# bench may neither override a parameter nor look inside the design. The top is a copy of the
# bench top with the parameter set on dut, made in the build folder, and SSQ_PROBES adds the
# checks and hit counts that name signals inside dut. Behavioural models of the two library
# cells in the RTL are written there too, because the kit's cell models do not run in Verilator.
# make lanes13 runs the block's sign-off width with the probes, make lanes16 the derivative's.

LANES_DIR    ?= build
LANES_WIDTHS := 12 13 16
LANES_TARGETS := $(addprefix lanes,$(LANES_WIDTHS))
LANES_DEFINES ?=
LANES_RUNS   ?= workload idle branch inplace axi ahb reset_core reset_fabric limits random mc random+seed=2
LANES_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_MODELS := $(LANES_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(LANES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(LANES_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(LANES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LANES_BENCH  := $(filter-out tb/tb_alwar_ssq.sv,$(shell cat tb/bench.f))

# Sixteen lanes run the derivative's own top (or the speed grade's, LANES16_TOP), the others the
# block's with LANES set on dut. LANES_PERIOD is the core period of the runs.
LANES16_TOP ?= alwar_ssq_x16
LANES_PERIOD ?= 7.299
lanes_hash := \#
lanes_dut = $(if $(filter 16,$(1)),$(LANES16_TOP),alwar_ssq $(lanes_hash)(.LANES($(1))))

$(foreach width,$(LANES_WIDTHS),$(LANES_DIR)/lanes$(width)/tb_alwar_ssq.sv): $(LANES_DIR)/lanes%/tb_alwar_ssq.sv: tb/tb_alwar_ssq.sv
	mkdir -p $(@D)
	sed 's/^  `SSQ_DUT dut (/  $(call lanes_dut,$*) dut (/' $< > $@
	grep -q '^  $(call lanes_dut,$*) dut ($$' $@

$(foreach width,$(LANES_WIDTHS),$(LANES_DIR)/lanes$(width)/cells.v): $(LANES_DIR)/lanes%/cells.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' \
	  'module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);' \
	  '  assign X = S ? A1 : A0;' \
	  'endmodule' \
	  'module sg13g2_buf_1 (output wire X, input wire A);' \
	  '  assign X = A;' \
	  'endmodule' \
	  'module sg13g2_dfrbpq_1 (output reg Q, input wire CLK, input wire D, input wire RESET_B);' \
	  '  always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'"'"'b0 : D;' \
	  'endmodule' > $@

$(foreach width,$(LANES_WIDTHS),$(LANES_DIR)/lanes$(width)/obj/Vtb_alwar_ssq): $(LANES_DIR)/lanes%/obj/Vtb_alwar_ssq: \
  $(LANES_DIR)/lanes%/tb_alwar_ssq.sv $(LANES_DIR)/lanes%/cells.v $(wildcard rtl/*.v) $(LANES_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_alwar_ssq \
	  -Mdir $(LANES_DIR)/lanes$*/obj +define+FUNCTIONAL +define+SSQ_PROBES $(LANES_DEFINES) +incdir+tb \
	  $(LANES_MODELS) $(LANES_DIR)/lanes$*/cells.v \
	  $(wildcard rtl/*.v) $(LANES_BENCH) $(LANES_DIR)/lanes$*/tb_alwar_ssq.sv > $(LANES_DIR)/lanes$*/build.log 2>&1

.PHONY: $(LANES_TARGETS)
$(LANES_TARGETS): lanes%: $(LANES_DIR)/lanes%/obj/Vtb_alwar_ssq
	@failed=0; for run in $(LANES_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  log=$(LANES_DIR)/lanes$*/$$(echo $$run | tr '+=' '__').log; \
	  $< $$args +period_ns=$(LANES_PERIOD) > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then echo "lanes$* $$run: pass"; else echo "lanes$* $$run: FAIL"; grep -m 1 'BENCH FAIL\|%Error' $$log; failed=1; fi; \
	done; exit $$failed

# BAD COPIES
# Each case patches a copy of the RTL or the bench, which must then fail its run with the
# message named in tests/bench_faults.sh.
.PHONY: bench-faults
bench-faults:
	bash tests/bench_faults.sh $(LANES_DIR)/bench_faults

# ECO BENCHES
# Each revision's bench runs on a copy of the RTL with its patch from eco/ applied, at 13 lanes,
# with the probes and with that revision's own checks (SSQ_ECO1 or SSQ_ECO2).
ECO_NAMES := eco1 eco2

$(foreach eco,$(ECO_NAMES),$(LANES_DIR)/$(eco)_bench/obj/Vtb_alwar_ssq): $(LANES_DIR)/%_bench/obj/Vtb_alwar_ssq: \
  eco/%.patch $(wildcard rtl/*.v) $(LANES_BENCH) $(wildcard tb/*.svh) $(LANES_DIR)/lanes13/tb_alwar_ssq.sv \
  $(LANES_DIR)/lanes13/cells.v
	rm -rf $(LANES_DIR)/$*_bench
	mkdir -p $(LANES_DIR)/$*_bench
	cp -r rtl $(LANES_DIR)/$*_bench/rtl
	patch -s -d $(LANES_DIR)/$*_bench -p1 < eco/$*.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_alwar_ssq \
	  -Mdir $(@D) +define+FUNCTIONAL +define+SSQ_PROBES +define+SSQ_$$(echo $* | tr a-z A-Z) +incdir+tb \
	  $(LANES_MODELS) $(LANES_DIR)/lanes13/cells.v $(LANES_DIR)/$*_bench/rtl/*.v $(LANES_BENCH) \
	  $(LANES_DIR)/lanes13/tb_alwar_ssq.sv > $(LANES_DIR)/$*_bench/build.log 2>&1

.PHONY: $(addsuffix -bench,$(ECO_NAMES))
$(addsuffix -bench,$(ECO_NAMES)): %-bench: $(LANES_DIR)/%_bench/obj/Vtb_alwar_ssq
	@failed=0; for run in $(LANES_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  log=$(LANES_DIR)/$*_bench/$$(echo $$run | tr '+=' '__').log; \
	  $< $$args +period_ns=7.299 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then echo "$* $$run: pass"; else echo "$* $$run: FAIL"; grep -m 1 'BENCH FAIL\|%Error' $$log; failed=1; fi; \
	done; exit $$failed

# ECO ONE REGISTERED IN THE GRADE
# The grade's metal-only revision takes ECO one with its offer registered
# (eco/eco1_registered.patch). Its probed bench runs with ECO one's checks at sixteen lanes and
# 6.666 ns beside the grade with ECO one's own patch, each run writing the design's outputs
# (SSQ_PORT_TRACE), and both must pass and give the same outputs in the same cycles. The
# revision's bench also rebuilds ECO one's flops and checks every cycle's take against them
# (SSQ_ECO1_REGISTERED). The bad case compares ECO one with the grade without it, whose outputs
# must differ, and make eco1-registered-faults runs two wrong forms of the registered offer.
PORTS_DIR  ?= build/eco1_ports
PORTS_TOP  := alwar_ssq_x16_150
PORTS_BUILDS := eco1 eco1_registered grade

$(PORTS_DIR)/tb_alwar_ssq.sv: tb/tb_alwar_ssq.sv
	mkdir -p $(@D)
	sed 's/^  `SSQ_DUT dut (/  $(PORTS_TOP) dut (/' $< > $@
	grep -q '^  $(PORTS_TOP) dut ($$' $@

$(foreach build,$(PORTS_BUILDS),$(PORTS_DIR)/$(build)/obj/Vtb_alwar_ssq): $(PORTS_DIR)/%/obj/Vtb_alwar_ssq: \
  $(wildcard eco/eco1*.patch) $(wildcard rtl/*.v) $(LANES_BENCH) $(wildcard tb/*.svh) $(PORTS_DIR)/tb_alwar_ssq.sv \
  $(LANES_DIR)/lanes16/cells.v
	rm -rf $(PORTS_DIR)/$*
	mkdir -p $(PORTS_DIR)/$*
	cp -r rtl $(PORTS_DIR)/$*/rtl
	if [ $* != grade ]; then patch -s -d $(PORTS_DIR)/$* -p1 < eco/$*.patch; fi
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_alwar_ssq \
	  -Mdir $(@D) +define+FUNCTIONAL +define+SSQ_PROBES +define+SSQ_PORT_TRACE \
	  $(if $(filter grade,$*),,+define+SSQ_ECO1) $(if $(filter eco1_registered,$*),+define+SSQ_ECO1_REGISTERED) +incdir+tb \
	  $(LANES_MODELS) $(LANES_DIR)/lanes16/cells.v $(PORTS_DIR)/$*/rtl/*.v $(LANES_BENCH) \
	  $(PORTS_DIR)/tb_alwar_ssq.sv > $(PORTS_DIR)/$*/build.log 2>&1

# $(call ports_compare,FIRST,SECOND,RUNS): each run of both builds, which must pass, then their
# traces compared; prints one line a run and fails on a bench failure or a difference
ports_compare = failed=0; for run in $(3); do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  name=$$(echo $$run | tr '+=' '__'); \
	  for build in $(1) $(2); do \
	    $(PORTS_DIR)/$$build/obj/Vtb_alwar_ssq $$args +period_ns=6.666 +port_trace=$(PORTS_DIR)/$$build/$$name.trace \
	      > $(PORTS_DIR)/$$build/$$name.log 2>&1; \
	    if ! grep -qx 'BENCH PASS' $(PORTS_DIR)/$$build/$$name.log || grep -q 'BENCH FAIL' $(PORTS_DIR)/$$build/$$name.log || \
	      ! test -s $(PORTS_DIR)/$$build/$$name.trace; then \
	      echo "$$build $$run: FAIL"; grep -m 1 'BENCH FAIL\|%Error' $(PORTS_DIR)/$$build/$$name.log; failed=1; fi; \
	  done; \
	  if cmp -s $(PORTS_DIR)/$(1)/$$name.trace $(PORTS_DIR)/$(2)/$$name.trace; then \
	    echo "$$run: $(1) and $(2) give the same outputs ($$(wc -l < $(PORTS_DIR)/$(1)/$$name.trace) changes)"; \
	  else \
	    echo "$$run: $(1) and $(2) differ, first at:"; \
	    diff $(PORTS_DIR)/$(1)/$$name.trace $(PORTS_DIR)/$(2)/$$name.trace | head -3; failed=1; fi; \
	done

.PHONY: eco1-same-ports eco1-same-ports-fault
eco1-same-ports: $(PORTS_DIR)/eco1/obj/Vtb_alwar_ssq $(PORTS_DIR)/eco1_registered/obj/Vtb_alwar_ssq
	@$(call ports_compare,eco1,eco1_registered,$(LANES_RUNS)); \
	  if [ $$failed = 0 ]; then echo "ECO1 SAME PORTS CHECK PASSED"; else echo "ECO1 SAME PORTS CHECK FAILED"; exit 1; fi

# Expected to fail: the grade without ECO one is its own first build, its traffic differs in
# the in-place run, and the failure must come from the comparison, not from a bench failure
eco1-same-ports-fault: $(PORTS_DIR)/eco1/obj/Vtb_alwar_ssq $(PORTS_DIR)/grade/obj/Vtb_alwar_ssq
	@output=$$($(call ports_compare,grade,eco1,inplace); exit $$failed); code=$$?; echo "$$output"; \
	  if [ $$code != 0 ] && echo "$$output" | grep -q 'grade and eco1 differ' && ! echo "$$output" | grep -q ': FAIL$$'; \
	  then echo "ECO1 SAME PORTS FAULT CAUGHT"; else echo "ECO1 SAME PORTS FAULT MISSED"; exit 1; fi

# Wrong forms of the registered offer, each a patch in tests/cases on top of the revision's.
# In the block's bench, those without the pop or the push term must stop a run on the per-cycle
# take check (the first run that fails ends a case). The other two change the offer only where
# four writes wait two cycles running, which the block's manager never allows, so they pass
# every bench run; the arbiter pair below catches all four.
ECO1_REGISTERED_FAULTS := no_four_next four_now no_pop no_push
ECO1_BENCH_FAULTS := no_pop no_push

$(foreach fault,$(ECO1_BENCH_FAULTS),$(PORTS_DIR)/fault_$(fault)/obj/Vtb_alwar_ssq): $(PORTS_DIR)/fault_%/obj/Vtb_alwar_ssq: \
  tests/cases/eco1_registered_%.patch eco/eco1_registered.patch $(wildcard rtl/*.v) $(LANES_BENCH) $(wildcard tb/*.svh) \
  $(PORTS_DIR)/tb_alwar_ssq.sv $(LANES_DIR)/lanes16/cells.v
	rm -rf $(PORTS_DIR)/fault_$*
	mkdir -p $(PORTS_DIR)/fault_$*
	cp -r rtl $(PORTS_DIR)/fault_$*/rtl
	patch -s -d $(PORTS_DIR)/fault_$* -p1 < eco/eco1_registered.patch
	patch -s -d $(PORTS_DIR)/fault_$* -p1 < tests/cases/eco1_registered_$*.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_alwar_ssq \
	  -Mdir $(@D) +define+FUNCTIONAL +define+SSQ_PROBES +define+SSQ_ECO1 +define+SSQ_ECO1_REGISTERED +incdir+tb \
	  $(LANES_MODELS) $(LANES_DIR)/lanes16/cells.v $(PORTS_DIR)/fault_$*/rtl/*.v $(LANES_BENCH) \
	  $(PORTS_DIR)/tb_alwar_ssq.sv > $(PORTS_DIR)/fault_$*/build.log 2>&1

.PHONY: eco1-registered-faults
eco1-registered-faults: $(foreach fault,$(ECO1_BENCH_FAULTS),$(PORTS_DIR)/fault_$(fault)/obj/Vtb_alwar_ssq)
	@missed=0; for fault in $(ECO1_BENCH_FAULTS); do \
	  caught=""; for run in $(LANES_RUNS); do \
	    args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	    log=$(PORTS_DIR)/fault_$$fault/$$(echo $$run | tr '+=' '__').log; \
	    $(PORTS_DIR)/fault_$$fault/obj/Vtb_alwar_ssq $$args +period_ns=6.666 > $$log 2>&1; \
	    if grep -q 'BENCH FAIL eco1 registered: takes' $$log; then caught=$$run; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "eco1 registered fault $$fault: caught in run $$caught"; \
	    grep -m 1 'BENCH FAIL eco1 registered' $(PORTS_DIR)/fault_$$fault/$$(echo $$caught | tr '+=' '__').log; \
	  else echo "eco1 registered fault $$fault: MISSED in every run"; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "ECO1 REGISTERED FAULTS CAUGHT"; else echo "ECO1 REGISTERED FAULTS MISSED"; exit 1; fi

# ARBITER PAIR
# The registered offer against ECO one at the arbiter alone (tb/tb_arb_pair.sv), both in one
# run with the same inputs and room drawn at random. There four writes can wait two cycles
# running, which the block's own manager never allows (four waiting entries leave it write
# room), so only this run can see the next four-waiting term. Its bad cases are the four wrong
# forms of the offer in tests/cases, each of which must give a mismatch.
ARB_PAIR_DIR   ?= build/eco1_arb_pair
ARB_PAIR_SEEDS := 1 2 3
ARB_PAIR_BUILDS := good $(addprefix fault_,$(ECO1_REGISTERED_FAULTS))

$(foreach build,$(ARB_PAIR_BUILDS),$(ARB_PAIR_DIR)/$(build)/obj/Vtb_arb_pair): $(ARB_PAIR_DIR)/%/obj/Vtb_arb_pair: \
  tb/tb_arb_pair.sv eco/eco1.patch eco/eco1_registered.patch $(wildcard tests/cases/eco1_registered_*.patch) \
  rtl/ssq_mem_arb.v rtl/ssq_hook_buf.v $(LANES_DIR)/lanes16/cells.v
	rm -rf $(ARB_PAIR_DIR)/$*
	mkdir -p $(ARB_PAIR_DIR)/$*/first $(ARB_PAIR_DIR)/$*/second
	cp -r rtl $(ARB_PAIR_DIR)/$*/first/rtl
	patch -s -d $(ARB_PAIR_DIR)/$*/first -p1 < eco/eco1.patch
	sed -i 's/^module ssq_mem_arb (/module ssq_mem_arb_eco1 (/' $(ARB_PAIR_DIR)/$*/first/rtl/ssq_mem_arb.v
	grep -q '^module ssq_mem_arb_eco1 (' $(ARB_PAIR_DIR)/$*/first/rtl/ssq_mem_arb.v
	cp -r rtl $(ARB_PAIR_DIR)/$*/second/rtl
	patch -s -d $(ARB_PAIR_DIR)/$*/second -p1 < eco/eco1_registered.patch
	if [ $* != good ]; then patch -s -d $(ARB_PAIR_DIR)/$*/second -p1 < tests/cases/eco1_registered_$(*:fault_%=%).patch; fi
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_arb_pair -Mdir $(@D) \
	  +define+FUNCTIONAL tb/tb_arb_pair.sv $(ARB_PAIR_DIR)/$*/first/rtl/ssq_mem_arb.v \
	  $(ARB_PAIR_DIR)/$*/second/rtl/ssq_mem_arb.v rtl/ssq_hook_buf.v $(LANES_DIR)/lanes16/cells.v \
	  > $(ARB_PAIR_DIR)/$*/build.log 2>&1

.PHONY: eco1-arb-pair eco1-arb-pair-faults
eco1-arb-pair: $(ARB_PAIR_DIR)/good/obj/Vtb_arb_pair
	@failed=0; for seed in $(ARB_PAIR_SEEDS); do \
	  log=$(ARB_PAIR_DIR)/good/seed_$$seed.log; $< +seed=$$seed > $$log 2>&1; \
	  grep '^arb pair' $$log; \
	  if ! grep -qx 'ARB PAIR CHECK PASSED' $$log; then echo "seed $$seed: FAIL"; grep -m 3 'MISMATCH\|Error' $$log; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "ECO1 ARB PAIR CHECK PASSED"; else echo "ECO1 ARB PAIR CHECK FAILED"; exit 1; fi

eco1-arb-pair-faults: $(foreach fault,$(ECO1_REGISTERED_FAULTS),$(ARB_PAIR_DIR)/fault_$(fault)/obj/Vtb_arb_pair)
	@missed=0; for fault in $(ECO1_REGISTERED_FAULTS); do \
	  log=$(ARB_PAIR_DIR)/fault_$$fault/seed_1.log; $(ARB_PAIR_DIR)/fault_$$fault/obj/Vtb_arb_pair +seed=1 > $$log 2>&1; \
	  if grep -q '^ARB PAIR MISMATCH' $$log && grep -qx 'ARB PAIR CHECK FAILED' $$log; then \
	    echo "arb pair fault $$fault: caught, $$(grep -m 1 '^ARB PAIR MISMATCH' $$log)"; \
	  else echo "arb pair fault $$fault: MISSED"; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "ECO1 ARB PAIR FAULTS CAUGHT"; else echo "ECO1 ARB PAIR FAULTS MISSED"; exit 1; fi
