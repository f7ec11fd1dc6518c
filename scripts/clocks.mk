# ---------------------------------------------------------------------------
# clocks.mk : shift-mode clock tables and the clock hand-off document
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- shift mode tables
# The func tables are made by flow/flow.mk. Shift mode times the same tree with both clocks at
# 100 MHz and related, one corner a session.
$(FLOW_DIR)/reports/clock_%_slow_shift.tsv: $(FLOW_DIR)/%.odb flow/clock_report.tcl $(SHIFT_SDC)
	$(call run,clock_$*_slow_shift,flow/clock_report.tcl,CLOCK_STAGE=$* CLOCK_CORNER=slow CLOCK_MODE=shift CLOCK_TSV=$@)

$(FLOW_DIR)/reports/clock_%_fast_shift.tsv: $(FLOW_DIR)/%.odb flow/clock_report.tcl $(SHIFT_SDC)
	$(call run,clock_$*_fast_shift,flow/clock_report.tcl,CLOCK_STAGE=$* CLOCK_CORNER=fast CLOCK_MODE=shift CLOCK_TSV=$@)

# ---------------------------------------------------------------- hand-off document
# CLOCK_HOLD_FRAGMENT names the section on hold across the branches, when one is wanted
# ($(BUILD)/handoff/hold_branches.rst), and is made by its own rule. A derivative's or an ECO
# level's document and pictures go to a folder of their own under runs/.
RUNS_DIR            := $(if $(filter islander_eis,$(LEVEL)),runs,runs/$(LEVEL))
CLOCK_TABLES        := $(foreach mode,func shift,$(foreach corner,slow fast, \
                         $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_$(corner)$(if $(filter shift,$(mode)),_shift).tsv))
CLOCK_DOCUMENT_RST  := $(RUNS_DIR)/clock_report.rst
CLOCK_HOLD_FRAGMENT ?=
CLOCK_DOCUMENT       = python3 scripts/clock_document.py --config $(FLOW_CONFIG)
CLOCK_DOCUMENT_MAKE := make clock-document$(if $(filter-out islander_eis,$(DESIGN)), DESIGN=$(DESIGN))$(if $(ECO), ECO=$(ECO))

.PHONY: clock-document clock-document-fault
clock-document: $(CLOCK_TABLES) $(CLOCK_HOLD_FRAGMENT)
	@mkdir -p $(dir $(CLOCK_DOCUMENT_RST))
	@$(CLOCK_DOCUMENT) --commit "$(SOURCE_COMMIT)" --out $(CLOCK_DOCUMENT_RST) \
	  --picture $(RUNS_DIR)/clock_tree.png --command "$(CLOCK_DOCUMENT_MAKE)" \
	  $(if $(CLOCK_HOLD_FRAGMENT),--hold $(CLOCK_HOLD_FRAGMENT)) $(CLOCK_TABLES)

# ---------------------------------------------------------------- fault cases
CLOCK_FAULTS      := $(FLOW_DIR)/tests/clock_document
CLOCK_SHORT_ROW   := $(word 1,$(CLOCK_TABLES)) $(CLOCK_FAULTS)/short_row.tsv $(wordlist 3,4,$(CLOCK_TABLES))
CLOCK_LOST_SINK   := $(wordlist 1,2,$(CLOCK_TABLES)) $(CLOCK_FAULTS)/lost_sink.tsv $(word 4,$(CLOCK_TABLES))
CLOCK_BARE_HOLD   := --hold $(CLOCK_FAULTS)/untitled_hold.rst $(CLOCK_TABLES)

# clock_document_fault(CASE, TABLES, MESSAGE): the generator must stop on CASE with MESSAGE
define clock_document_fault
	@if $(CLOCK_DOCUMENT) --commit fault --out $(CLOCK_FAULTS)/$(1).rst $(2) > $(CLOCK_FAULTS)/$(1).log 2>&1; then \
	  echo "clock-document-fault: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(CLOCK_FAULTS)/$(1).log || { cat $(CLOCK_FAULTS)/$(1).log; \
	  echo "clock-document-fault: $(1) failed for another reason"; exit 1; }
	@echo "$(1): $$(tail -1 $(CLOCK_FAULTS)/$(1).log)"
endef

# A missing shift table at FF, one register row cut short, one register row dropped and a hold
# section without its title must each stop the generator. Every damaged table must differ from
# its source.
clock-document-fault: $(CLOCK_TABLES)
	@mkdir -p $(CLOCK_FAULTS)
	@sed '0,/\tregister\t/ {/\tregister\t/ s/\t[0-9.]*$$//}' $(word 2,$(CLOCK_TABLES)) > $(CLOCK_FAULTS)/short_row.tsv
	@sed '0,/\tregister\t/ {/\tregister\t/d}' $(word 3,$(CLOCK_TABLES)) > $(CLOCK_FAULTS)/lost_sink.tsv
	@if cmp -s $(word 2,$(CLOCK_TABLES)) $(CLOCK_FAULTS)/short_row.tsv || \
	    cmp -s $(word 3,$(CLOCK_TABLES)) $(CLOCK_FAULTS)/lost_sink.tsv; then \
	  echo "clock-document-fault: a case changed nothing"; exit 1; fi
	@printf 'Hold across the clock branches is met at FF.\n' > $(CLOCK_FAULTS)/untitled_hold.rst
	$(call clock_document_fault,missing_table,$(wordlist 1,3,$(CLOCK_TABLES)),no table of shift mode at fast)
	$(call clock_document_fault,short_row,$(CLOCK_SHORT_ROW),short_row.tsv:[0-9]*: bad row)
	$(call clock_document_fault,lost_sink,$(CLOCK_LOST_SINK),sink count differs)
	$(call clock_document_fault,bare_hold,$(CLOCK_BARE_HOLD),untitled_hold.rst has no section title)
	@echo "clock-document-fault: every damaged set is caught"
