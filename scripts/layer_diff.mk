# GDS LAYERS OF A METAL-ONLY REVISION
# The grade's GDS against its ECO revision's: the layers that differ, and a failure on any layer
# outside the allowed ones.
PYTHON_EXE ?= python3
LAYER_DIFF_BASE ?= build/alwar_ssq_x16_150/final.gds
LAYER_DIFF_REVISION ?= build/alwar_ssq_x16_150_eco1/final.gds
LAYER_DIFF_TOP ?= alwar_ssq_x16_150
LAYER_DIFF_ALLOW ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
LAYER_DIFF_DIR ?= build/checks_x16_150_eco1/layer_diff
LAYER_DIFF_LAYERS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# $(call layer_diff_run,REVISION,NAME) compares the revision with the base into NAME.rpt and
# logs/NAME.log, and keeps the exit code beside the log.
define layer_diff_run
	@mkdir -p $(LAYER_DIFF_DIR)/logs
	@rm -f $(LAYER_DIFF_DIR)/$(2).rpt
	@$(PYTHON_EXE) scripts/report_layer_diff.py --base $(LAYER_DIFF_BASE) --revision $(1) --top $(LAYER_DIFF_TOP) \
	  --allow $(LAYER_DIFF_ALLOW) --layers $(LAYER_DIFF_LAYERS) --report $(LAYER_DIFF_DIR)/$(2).rpt \
	  > $(LAYER_DIFF_DIR)/logs/$(2).log 2>&1; echo $$? > $(LAYER_DIFF_DIR)/logs/$(2).log.code; \
	  cat $(LAYER_DIFF_DIR)/logs/$(2).log
endef


.PHONY: report-layer-diff report-layer-diff-fault
report-layer-diff:
	$(call layer_diff_run,$(LAYER_DIFF_REVISION),layer_diff)
	@log=$(LAYER_DIFF_DIR)/logs/layer_diff.log; \
	if [ "$$(cat $$log.code)" = 0 ] && grep -q '^LAYER_DIFF CHECK PASSED' $$log; then :; else \
	  echo "LAYER_DIFF: frozen layers differ or the comparison did not run, see $$log"; exit 1; fi

# The bad case moves one logic cell of the base by one site, so the failure must name the
# transistor layers, not only Metal1, which is allowed to change.
report-layer-diff-fault:
	@mkdir -p $(LAYER_DIFF_DIR)/logs
	$(PYTHON_EXE) tests/cases/cell_moved_gds.py $(LAYER_DIFF_BASE) $(LAYER_DIFF_TOP) $(LAYER_DIFF_DIR)/cell_moved.gds
	$(call layer_diff_run,$(LAYER_DIFF_DIR)/cell_moved.gds,layer_diff_fault)
	@log=$(LAYER_DIFF_DIR)/logs/layer_diff_fault.log; \
	if [ "$$(cat $$log.code)" = 1 ] && grep -q '^LAYER_DIFF CHECK FAILED' $$log && \
	  grep -q '^FAIL Activ.drawing 1/0 differs' $$log && grep -q '^FAIL GatPoly.drawing 5/0 differs' $$log && \
	  grep -q '^FAIL Cont.drawing 6/0 differs' $$log && ! grep -q '^FAIL Metal' $$log; then \
	  echo "LAYER_DIFF fault: the bad case fails as it should"; else \
	  echo "LAYER_DIFF fault: the bad case did not fail for its reason, see $$log"; exit 1; fi

# A picture of what the revision changes: the top cell's wires and the router's vias that it adds
# (red) and removes (blue) on the allowed layers, over the die's outline, with counts by layer.
LAYER_DIFF_PICTURE ?= $(LAYER_DIFF_DIR)/eco_diff.png
.PHONY: eco-diff-picture
eco-diff-picture:
	@mkdir -p $(LAYER_DIFF_DIR)
	$(PYTHON_EXE) scripts/eco_diff_picture.py --base $(LAYER_DIFF_BASE) --revision $(LAYER_DIFF_REVISION) \
	  --top $(LAYER_DIFF_TOP) --layers $(LAYER_DIFF_LAYERS) --names $(LAYER_DIFF_ALLOW) \
	  --picture $(LAYER_DIFF_PICTURE) | tee $(LAYER_DIFF_DIR)/eco_diff.txt
