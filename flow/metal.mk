# ---------------------------------------------------------------------------
# metal.mk : metal-only rewiring stage of a routed block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- metal-only stage
# The stage rewires a level's routed DEF and is that level's last stage in a build folder of its
# own. Its make is called with METAL_START (the routed DEF), METAL_REWIRING (the list) and
# FINAL_STAGE (the stage's name), so that the flow's summary, stream and view rules take its
# database.
# metal_drc(REPORT): a violation against a held wire cannot be mended by moving that wire, so any
# violation that the router leaves stops the stage
metal_drc = test -f $(1) || { echo "metal: $(1) is missing"; exit 1; }; \
	violations=$$(grep -c "violation type" $(1)); \
	test "$$violations" = 0 || { echo "metal: $$violations routing violations in $(1)"; exit 1; }

ifneq ($(METAL_START),)

METAL_STAGE   := $(FINAL_STAGE)
METAL_CHANGES := $(FLOW_DIR)/$(METAL_STAGE)_changes.txt
METAL_SCRATCH := $(FLOW_DIR)/$(METAL_STAGE)_scratch.def
METAL_ENV     := METAL_STAGE=$(METAL_STAGE) METAL_OUT=$(FLOW_DIR) METAL_START=$(METAL_START) \
                 METAL_REWIRING=$(METAL_REWIRING)
METAL_INPUTS  := flow/metal_eco.tcl scripts/def_splice.py $(METAL_REWIRING) $(FLOW_SCRIPTS) \
                 $(METAL_START) $(basename $(METAL_START)).odb

$(FLOW_DIR)/$(METAL_STAGE).sha256: FORCE
	$(call stamp,$(METAL_STAGE),$(METAL_INPUTS),$(THREADS))

# The spliced DEF is compared with the start before the database is written from it.
$(FLOW_DIR)/$(METAL_STAGE).odb: $(FLOW_DIR)/$(METAL_STAGE).sha256
	$(call run,$(METAL_STAGE)_list,flow/metal_eco.tcl,$(METAL_ENV) METAL_STEP=list)
	$(call run,$(METAL_STAGE)_route,flow/metal_eco.tcl,$(METAL_ENV) METAL_STEP=route)
	@$(call metal_drc,$(FLOW_DIR)/reports/$(METAL_STAGE)_drc.rpt)
	@python3 scripts/def_splice.py --start $(METAL_START) --changes $(METAL_CHANGES) --scratch $(METAL_SCRATCH) \
	  --out $(FLOW_DIR)/$(METAL_STAGE).def --check $(FLOW_DIR)/$(METAL_STAGE).def
	@rm $(METAL_SCRATCH)
	$(call run,$(METAL_STAGE)_write,flow/metal_eco.tcl,$(METAL_ENV) METAL_STEP=write)
	@grep -h "^metal:" $(FLOW_DIR)/logs/$(METAL_STAGE)_route.log $(FLOW_DIR)/logs/$(METAL_STAGE)_write.log

$(FLOW_DIR)/$(METAL_STAGE).def $(FLOW_DIR)/$(METAL_STAGE).v: $(FLOW_DIR)/$(METAL_STAGE).odb ;

endif
