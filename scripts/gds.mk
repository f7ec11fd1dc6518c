# ---------------------------------------------------------------------------
# gds.mk : fault case of the layout stream
# ---------------------------------------------------------------------------

GDS_FAULT_DIR := $(FLOW_DIR)/tests/gds_stale
GDS_FAULT_DEF := $(GDS_FAULT_DIR)/$(notdir $(FINAL_DEF))
GDS_FAULT_LOG := $(GDS_FAULT_DIR)/gds.log

# ---------------------------------------------------------------- stale technology file
# The routed DEF is copied two folders below the flow folder and streamed with a technology file
# made for the flow folder, whose LEF paths then lead nowhere. The stage's check must stop it.
.PHONY: gds-fault
gds-fault: $(FINAL_DEF)
	@rm -rf $(GDS_FAULT_DIR)
	@mkdir -p $(GDS_FAULT_DIR)
	@cp $(FINAL_DEF) $(GDS_FAULT_DEF)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_FAULT_DIR)/stale.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)

	@cd $(GDS_FAULT_DIR) && for lef in $$(grep -o '<lef-files>[^<]*' stale.lyt | sed 's/<lef-files>//'); do \
	  if test -e $$lef; then echo "gds-fault: $$lef is found from the DEF, the case changed nothing"; exit 1; fi; \
	done

	@echo "gds-fault: streaming $(GDS_FAULT_DEF) with stale.lyt"
	@$(call gds_stream,$(GDS_FAULT_DEF),$(GDS_FAULT_DIR)/stale.lyt,$(GDS_FAULT_DIR)/stale.gds,$(GDS_FAULT_LOG)) \
	  || { tail -5 $(GDS_FAULT_LOG); echo "gds-fault: the stream itself failed"; exit 1; }
	@rm -f $(GDS_FAULT_DEF) $(GDS_FAULT_DIR)/stale.gds

	@if $(call gds_check,$(GDS_FAULT_LOG)) > $(GDS_FAULT_DIR)/check.txt; then \
	  echo "gds-fault: the stale stream passed"; exit 1; fi
	@cat $(GDS_FAULT_DIR)/check.txt
	@grep -qE "^gds: [0-9]+ unexpected warnings in $(GDS_FAULT_LOG), cells, macros or vias may be missing" \
	  $(GDS_FAULT_DIR)/check.txt || { echo "gds-fault: the check failed without its message"; exit 1; }
	@grep -q "Warning: Macro not found in LEF file$$" $(GDS_FAULT_DIR)/check.txt \
	  || { echo "gds-fault: no missing macro was reported"; exit 1; }
	@rm -f $(GDS_FAULT_LOG) $(GDS_FAULT_DIR)/gds_warnings.txt
	@echo "gds-fault: the stale technology file is caught"
