# ---------------------------------------------------------------------------
# census.mk : hold buffers and scan hops of a stage
# ---------------------------------------------------------------------------

CENSUS_STAGE ?= $(FINAL_STAGE)
CENSUS_DIR   ?= $(BUILD)/census/$(CENSUS_STAGE)
HOLD_CENSUS   = python3 scripts/hold_census.py
# The stage DEFs that tell when each hold buffer came are the released level's at an ECO level.
CENSUS_FLOW  ?= $(if $(ECO),$(RELEASED_FLOW_DIR),$(FLOW_DIR))

.PHONY: hold-census hold-census-fault
hold-census: $(CENSUS_DIR)/hold_buffers.tsv
	@$(HOLD_CENSUS) --dir $(CENSUS_DIR) --flow $(CENSUS_FLOW) --out $(CENSUS_DIR)/census.rst
	@cat $(CENSUS_DIR)/census.rst

$(CENSUS_DIR)/hold_buffers.tsv: $(FLOW_DIR)/$(CENSUS_STAGE).odb flow/hold_census.tcl
	@mkdir -p $(CENSUS_DIR)
	$(call run,census_$(CENSUS_STAGE),flow/hold_census.tcl,CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_DIR=$(CENSUS_DIR))

# ---------------------------------------------------------------- stage estimates against routing
# Hold slack per pin of a stage under one parasitic source: STAGE-SOURCE.tsv, with SOURCE placement
# or global_routing (the repair stages' estimates) or extracted (the stage's own extraction).
ESTIMATE_DIR     := $(BUILD)/census/estimate
ESTIMATES        ?= 8_cts-placement 9_global_route-global_routing 10_route-extracted $(FINAL_STAGE)-extracted
HOLD_ESTIMATE     = python3 scripts/hold_estimate.py
SIGNOFF_RUN_DIR  ?= $(SIGNOFF_OUT)
TREE_HOLD_MARGIN  = $(shell sed -n 's/^set cts_hold_margin *//p' $(FLOW_CONFIG))

$(ESTIMATE_DIR)/%.tsv: flow/hold_estimate.tcl FORCE
	@mkdir -p $(ESTIMATE_DIR)
	$(call run,estimate_$*,flow/hold_estimate.tcl,ESTIMATE_STAGE=$(firstword $(subst -, ,$*)) \
	  ESTIMATE_SOURCE=$(lastword $(subst -, ,$*)) ESTIMATE_TSV=$@)

# The optimism of each estimate against the routed extraction, near the bar and near the tree
# stage's margin, and of the flow's final extraction against the sign-off run's timing.
.PHONY: hold-estimates
hold-estimates: $(foreach estimate,$(ESTIMATES),$(ESTIMATE_DIR)/$(estimate).tsv)
	@$(HOLD_ESTIMATE) $(ESTIMATE_DIR)/8_cts-placement.tsv $(ESTIMATE_DIR)/10_route-extracted.tsv
	@$(HOLD_ESTIMATE) $(ESTIMATE_DIR)/9_global_route-global_routing.tsv $(ESTIMATE_DIR)/10_route-extracted.tsv
	@$(HOLD_ESTIMATE) $(ESTIMATE_DIR)/8_cts-placement.tsv $(ESTIMATE_DIR)/10_route-extracted.tsv \
	  --window estimate --low $(TREE_HOLD_MARGIN) --high $$(awk 'BEGIN { print $(TREE_HOLD_MARGIN) + 20 }')
	@if test -d $(SIGNOFF_RUN_DIR)/timing; then \
	  $(HOLD_ESTIMATE) $(ESTIMATE_DIR)/$(FINAL_STAGE)-extracted.tsv $(SIGNOFF_RUN_DIR) --signoff; \
	else echo "hold-estimates: no sign-off run in $(SIGNOFF_RUN_DIR), the final extraction is not compared"; fi

# ---------------------------------------------------------------- fault case
# A hold buffer table with one row cut short must stop the tables.
hold-census-fault: $(CENSUS_DIR)/hold_buffers.tsv
	@mkdir -p $(CENSUS_DIR)/fault
	@cp $(CENSUS_DIR)/scan_hops.tsv $(CENSUS_DIR)/fault/
	@sed '5s/\t[^\t]*$$//' $(CENSUS_DIR)/hold_buffers.tsv > $(CENSUS_DIR)/fault/hold_buffers.tsv
	@if cmp -s $(CENSUS_DIR)/hold_buffers.tsv $(CENSUS_DIR)/fault/hold_buffers.tsv; then \
	  echo "hold-census-fault: the case changed nothing"; exit 1; fi
	@if $(HOLD_CENSUS) --dir $(CENSUS_DIR)/fault --flow $(CENSUS_FLOW) --out $(CENSUS_DIR)/fault/census.rst \
	  > $(CENSUS_DIR)/fault/census.log; then echo "hold-census-fault: the short row passed"; exit 1; fi
	@grep -q "hold_buffers.tsv:5: 10 fields, 11 expected" $(CENSUS_DIR)/fault/census.log \
	  || { cat $(CENSUS_DIR)/fault/census.log; exit 1; }
	@echo "hold-census-fault: the short row is caught"
