# ---------------------------------------------------------------------------
# abstract.mk : timing views against the block's own port timing
# ---------------------------------------------------------------------------

ABSTRACT_DIR     := $(VIEWS_DIR)/abstract
ABSTRACT_CORNERS := slow fast
ABSTRACT_CHECK    = python3 scripts/check_abstract.py

# abstract_compare(CORNER, VIEW, OUT[, CONSTRAINTS])
abstract_compare = $(ABSTRACT_CHECK) --corner $(1) --view $(2) --block $(ABSTRACT_DIR)/ports_$(1).txt \
                   --constraints $(or $(strip $(4)),$(ABSTRACT_DIR)/constraints_$(1).sdc) --out $(3) --show 6

# ---------------------------------------------------------------- block timing
# One corner a session, on the routed database and the views' constraints, as the views are
# written. The report is renamed only once the session has ended well.
$(ABSTRACT_DIR)/ports_%.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/$(FINAL_STAGE).spef \
  flow/abstract_sta.tcl $(VIEW_SDC)
	@mkdir -p $(ABSTRACT_DIR)
	@rm -f $@
	$(call run,abstract_$*,flow/abstract_sta.tcl,ABSTRACT_STAGE=$(FINAL_STAGE) ABSTRACT_CORNER=$* \
	  ABSTRACT_REPORT=$@.new ABSTRACT_SDC=$(ABSTRACT_DIR)/constraints_$*.sdc MODE_SDC=$(VIEW_SDC))
	@mv $@.new $@

# ---------------------------------------------------------------- comparison
.PHONY: abstract-check abstract-check-fault
abstract-check: $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
  $(ABSTRACT_DIR)/ports_$(corner).txt)
	@status=0; for corner in $(ABSTRACT_CORNERS); do \
	  $(call abstract_compare,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,$(ABSTRACT_DIR)/check_$$corner.txt) \
	    || status=1; \
	done; exit $$status

# Each case must fail on the one change made to it, where the true view does not. Three change a
# copy of the slow view: imu_valid's rising setup at zero slews read as 300 ps (pessimistic beyond
# the budget), the same setup 3 ps early (optimistic), and a setup arc given back to rst_n, which
# the view leaves out. Two change the slow constraints as timed: the views' false path narrowed to
# hold, so that the left-out ports no longer follow from it, and the external delays of an unused
# input and a constant output removed, so that nothing explains why neither is timed.
ABSTRACT_FAULTS    := $(ABSTRACT_DIR)/faults
ABSTRACT_SLOW_VIEW := $(VIEWS_DIR)/$(DESIGN)_slow.lib
ABSTRACT_SLOW_SDC  := $(ABSTRACT_DIR)/constraints_slow.sdc

# abstract_fault(CASE, EXPECTED, VIEW[, CONSTRAINTS]): the case fails with a line starting EXPECTED
abstract_fault = if $(call abstract_compare,slow,$(strip $(3)),$(ABSTRACT_FAULTS)/$(1).txt,$(4)) \
                   > $(ABSTRACT_FAULTS)/$(1).log; then echo "abstract-check-fault: $(1) passed"; exit 1; fi; \
                 grep "^$(2)" $(ABSTRACT_FAULTS)/$(1).txt \
                   || { echo "abstract-check-fault: $(1) failed on another line"; exit 1; }

abstract-check-fault: $(ABSTRACT_SLOW_VIEW) $(ABSTRACT_DIR)/ports_slow.txt
	@mkdir -p $(ABSTRACT_FAULTS)
	@rm -f $(ABSTRACT_FAULTS)/*
	@sed -f tests/cases/abstract_setup_late.sed $(ABSTRACT_SLOW_VIEW) > $(ABSTRACT_FAULTS)/setup_late.lib
	@awk -f tests/cases/abstract_setup_early.awk $(ABSTRACT_SLOW_VIEW) > $(ABSTRACT_FAULTS)/setup_early.lib
	@sed -f tests/cases/abstract_reset_arc.sed $(ABSTRACT_SLOW_VIEW) > $(ABSTRACT_FAULTS)/reset_arc.lib
	@sed -f tests/cases/abstract_cut_hold.sed $(ABSTRACT_SLOW_SDC) > $(ABSTRACT_FAULTS)/cut_hold.sdc
	@sed -f tests/cases/abstract_delays_dropped.sed $(ABSTRACT_SLOW_SDC) > $(ABSTRACT_FAULTS)/delays_dropped.sdc
	@for case in setup_late.lib setup_early.lib reset_arc.lib cut_hold.sdc delays_dropped.sdc; do \
	  if cmp -s $(ABSTRACT_SLOW_VIEW) $(ABSTRACT_FAULTS)/$$case \
	    || cmp -s $(ABSTRACT_SLOW_SDC) $(ABSTRACT_FAULTS)/$$case; then \
	    echo "abstract-check-fault: $$case changed nothing"; exit 1; fi; \
	done
	@$(call abstract_compare,slow,$(ABSTRACT_SLOW_VIEW),$(ABSTRACT_FAULTS)/true_view.txt) > /dev/null || true
	@grep -q "^check-abstract slow: " $(ABSTRACT_FAULTS)/true_view.txt
	@if grep -q -e "^MISS  slow: setup rise of imu_valid to clk" -e "^MISS  slow: rst_n " \
	  -e "^MISS  slow: scan_in\[2\] " -e "^MISS  slow: rd_axi_a\?rid\[0\] " $(ABSTRACT_FAULTS)/true_view.txt; then \
	  echo "abstract-check-fault: the true view already misses a case"; exit 1; fi
	@$(call abstract_fault,setup_late,MISS  slow: setup rise of imu_valid to clk: view 300.00.* pessimistic by,\
	  $(ABSTRACT_FAULTS)/setup_late.lib)
	@$(call abstract_fault,setup_early,MISS  slow: setup rise of imu_valid to clk: .* optimistic by,\
	  $(ABSTRACT_FAULTS)/setup_early.lib)
	@$(call abstract_fault,reset_arc,MISS  slow: rst_n is left out,$(ABSTRACT_FAULTS)/reset_arc.lib)
	@$(call abstract_fault,cut_hold,MISS  slow: scan_in\[2\] is listed as left out,\
	  $(ABSTRACT_SLOW_VIEW),$(ABSTRACT_FAULTS)/cut_hold.sdc)
	@$(call abstract_fault,delays_dropped,MISS  slow: rd_axi_rid\[0\] has no path,\
	  $(ABSTRACT_SLOW_VIEW),$(ABSTRACT_FAULTS)/delays_dropped.sdc)
	@grep "^MISS  slow: rd_axi_arid\[0\] has no path" $(ABSTRACT_FAULTS)/delays_dropped.txt
	@echo "abstract-check-fault: all five cases are caught"
