# ---------------------------------------------------------------------------
# hold.mk : hold across clock branches for the hand-off
# ---------------------------------------------------------------------------

HANDOFF_DIR   := $(BUILD)/handoff
HOLD_STAGE    := $(FINAL_STAGE)
HOLD_TABLES   := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_DIR)/hold_$(mode)_$(corner).tsv))
HOLD_FRAGMENT := $(HANDOFF_DIR)/hold_branches.rst

# The section explains the func and shift figures from the scan flop's own hold checks, quoted
# from the first library that holds the cell, the slow ones coming first.
HOLD_LIBERTY  := $(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
HOLD_REPORT    = python3 scripts/hold_branches.py $(foreach lib,$(HOLD_LIBERTY),--liberty $(lib)) \
                 --scan-cells 'SDFH*' --quote-cell SDFHx1_ASAP7_75t_R

# ---------------------------------------------------------------- tables
# The tables depend on the extraction rather than the database. The ECO stage writes it last, and
# the database's own rule would start the layout's content stamps.
HOLD_INPUTS := $(FLOW_DIR)/$(HOLD_STAGE).spef flow/hold_branches.tcl flow/setup.tcl $(FLOW_CONFIG)

# hold_run(mode, corner, constraints): one session, its log kept beside the tables
define hold_run
	@echo "hold_$(1)_$(2)"
	@mkdir -p $(HANDOFF_DIR)/logs
	@HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$(2) HOLD_MODE=$(1) HOLD_TSV=$@ MODE_SDC=$(3) \
	  $(PNR) flow/hold_branches.tcl > $(HANDOFF_DIR)/logs/hold_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/hold_$(1)_$(2).log; exit 1; }
endef

$(HANDOFF_DIR)/hold_func_slow.tsv: $(HOLD_INPUTS) $(FUNC_SDC)
	$(call hold_run,func,slow,$(FUNC_SDC))

$(HANDOFF_DIR)/hold_func_fast.tsv: $(HOLD_INPUTS) $(FUNC_SDC)
	$(call hold_run,func,fast,$(FUNC_SDC))

$(HANDOFF_DIR)/hold_shift_slow.tsv: $(HOLD_INPUTS) $(SHIFT_SDC)
	$(call hold_run,shift,slow,$(SHIFT_SDC))

$(HANDOFF_DIR)/hold_shift_fast.tsv: $(HOLD_INPUTS) $(SHIFT_SDC)
	$(call hold_run,shift,fast,$(SHIFT_SDC))

# ---------------------------------------------------------------- section
# The section is written on every call, so that it names the commit of the tree it was made in.
.PHONY: hold-branches hold-branches-fault
hold-branches: $(HOLD_FRAGMENT)

$(HOLD_FRAGMENT): $(HOLD_TABLES) $(HOLD_LIBERTY) scripts/hold_branches.py FORCE
	@$(HOLD_REPORT) --commit "$(SOURCE_COMMIT)" --out $@ $(HOLD_TABLES)

# ---------------------------------------------------------------- fault cases
# One hold slack of the func table at FF made negative must stop the section with its MISS line,
# and so must one scan hop of the shift table at FF. A shift table without its scan hops must stop
# it as well.
HOLD_FAULTS := $(HANDOFF_DIR)/faults

hold-branches-fault: $(HOLD_TABLES)
	@mkdir -p $(HOLD_FAULTS)
	@rm -f $(HOLD_FAULTS)/*.rst
	@sed -f tests/cases/hold_negative.sed $(HANDOFF_DIR)/hold_func_fast.tsv > $(HOLD_FAULTS)/hold_func_fast.tsv
	@if cmp -s $(HANDOFF_DIR)/hold_func_fast.tsv $(HOLD_FAULTS)/hold_func_fast.tsv; then \
	  echo "hold-branches-fault: the case changed nothing"; exit 1; fi
	@if $(HOLD_REPORT) --commit fault --out $(HOLD_FAULTS)/hold_branches.rst $(filter-out %/hold_func_fast.tsv,$(HOLD_TABLES)) \
	  $(HOLD_FAULTS)/hold_func_fast.tsv > $(HOLD_FAULTS)/hold_negative.log 2>&1; then \
	  echo "hold-branches-fault: the negative slack passed"; exit 1; fi
	@grep "^MISS" $(HOLD_FAULTS)/hold_negative.log || { cat $(HOLD_FAULTS)/hold_negative.log; exit 1; }
	@grep -q "^MISS  hold -12.00 ps at fast in func mode, front gate to cache gate, from .* to " \
	  $(HOLD_FAULTS)/hold_negative.log
	@if test -f $(HOLD_FAULTS)/hold_branches.rst; then \
	  echo "hold-branches-fault: a section was written"; exit 1; fi
	@echo "hold-branches-fault: the negative slack is caught"

	@sed -f tests/cases/hold_scan_negative.sed $(HANDOFF_DIR)/hold_shift_fast.tsv > $(HOLD_FAULTS)/hold_shift_fast.tsv
	@if cmp -s $(HANDOFF_DIR)/hold_shift_fast.tsv $(HOLD_FAULTS)/hold_shift_fast.tsv; then \
	  echo "hold-branches-fault: the scan case changed nothing"; exit 1; fi
	@if $(HOLD_REPORT) --commit fault --out $(HOLD_FAULTS)/hold_scan.rst $(filter-out %/hold_shift_fast.tsv,$(HOLD_TABLES)) \
	  $(HOLD_FAULTS)/hold_shift_fast.tsv > $(HOLD_FAULTS)/hold_scan_negative.log 2>&1; then \
	  echo "hold-branches-fault: the negative scan hop passed"; exit 1; fi
	@grep "^MISS" $(HOLD_FAULTS)/hold_scan_negative.log || { cat $(HOLD_FAULTS)/hold_scan_negative.log; exit 1; }
	@grep -q "^MISS  hold -12.00 ps at fast in shift mode, scan hop front gate to front gate, from .* to .*/SI$$" \
	  $(HOLD_FAULTS)/hold_scan_negative.log
	@if test -f $(HOLD_FAULTS)/hold_scan.rst; then \
	  echo "hold-branches-fault: a section was written for the scan hop"; exit 1; fi
	@echo "hold-branches-fault: the negative scan hop is caught"

	@sed '/^scan\t/d' $(HANDOFF_DIR)/hold_shift_fast.tsv > $(HOLD_FAULTS)/hold_shift_fast_unscanned.tsv
	@if $(HOLD_REPORT) --commit fault --out $(HOLD_FAULTS)/hold_unscanned.rst $(filter-out %/hold_shift_fast.tsv,$(HOLD_TABLES)) \
	  $(HOLD_FAULTS)/hold_shift_fast_unscanned.tsv > $(HOLD_FAULTS)/hold_unscanned.log 2>&1; then \
	  echo "hold-branches-fault: the shift table without scan hops passed"; exit 1; fi
	@grep -q "has no row for the scan hop" $(HOLD_FAULTS)/hold_unscanned.log || \
	  { cat $(HOLD_FAULTS)/hold_unscanned.log; echo "hold-branches-fault: it failed for another reason"; exit 1; }
	@echo "hold-branches-fault: the shift table without scan hops is caught"
