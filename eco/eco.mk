# ---------------------------------------------------------------------------
# eco.mk : patched sources and metal-only stage of an ECO level
# ---------------------------------------------------------------------------

# A speed grade builds from the same kind of patched copy, with release 2.1's patches and its own.
ifneq ($(ECO)$(GRADE_DIR),)

ECO_PATCHES      := $(SOURCE_PATCHES)
ECO_SOURCE       := $(BUILD)/src
ECO_SOURCE_STAMP := $(BUILD)/src.sha256
FROZEN_FLOW_DIR  := $(FROZEN_BUILD)/flow
RELEASED_FLOW_DIR := $(RELEASED_BUILD)/flow

# ---------------------------------------------------------------- patched copy
# The released RTL and testbench are copied and patched in the build folder. A hunk that does not
# apply exactly, without fuzz or offset, stops the build.
ECO_COPIED := rtl tb

# apply_patches(FOLDER, LOG): every patch of the ECO, in name order
apply_patches = for patch in $(ECO_PATCHES); do \
	  patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch >> $(2) 2>&1 \
	    || { cat $(2); echo "eco: $$patch does not apply"; exit 1; }; \
	  if grep -q "offset" $(2); then cat $(2); echo "eco: $$patch applies only with an offset"; exit 1; fi; \
	done

$(ECO_SOURCE_STAMP): FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO_SOURCE)/.patched; then rm $@.new; else mv $@.new $@; echo "patch: inputs changed"; fi

$(ECO_SOURCE)/.patched: $(ECO_SOURCE_STAMP)
	@test -n "$(ECO_PATCHES)" || { echo "eco: $(or $(ECO_DIR),$(GRADE_DIR)) holds no patch"; exit 1; }
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@$(call apply_patches,$(ECO_SOURCE),$(ECO_SOURCE)/patch.log)
	@touch $@
	@echo "patch: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

.PHONY: patch patch-fault
patch: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/%: $(ECO_SOURCE)/.patched ;
$(BENCH_DIR)/build/$(BENCH_TOP) $(BENCH_DIR)/open/$(BENCH_TOP): $(ECO_SOURCE)/.patched
$(FLOW_DIR)/synth.sha256: $(ECO_SOURCE)/.patched

# A released file whose patched lines have moved on must stop the patch.
ECO_FAULT_DIR := $(BUILD)/tests/patch

patch-fault:
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)/changed
	@cp -r $(ECO_COPIED) $(ECO_FAULT_DIR)/changed/
	@sed -i 's|^  // metal revision 0$$|  // metal revision 2|' $(ECO_FAULT_DIR)/changed/rtl/revision_cells.sv
	@if cmp -s rtl/revision_cells.sv $(ECO_FAULT_DIR)/changed/rtl/revision_cells.sv; then \
	  echo "patch-fault: the case changed nothing"; exit 1; fi
	@if ( $(call apply_patches,$(ECO_FAULT_DIR)/changed,$(ECO_FAULT_DIR)/changed.log) ) > $(ECO_FAULT_DIR)/result.txt; then \
	  echo "patch-fault: a patch applied to changed context"; exit 1; fi
	@grep -E "^eco: .* does not apply$$" $(ECO_FAULT_DIR)/result.txt
	@echo "patch-fault: the changed context is refused"

endif

ifneq ($(ECO),)

# ---------------------------------------------------------------- start database
# The start level (the released level, or the revision before) is brought up to date in its own
# folder by its own rules, and its routed DEF is the stage's start, whose content the stage's stamp
# holds.
.PHONY: frozen
frozen:
	@$(MAKE) --no-print-directory route views DESIGN=$(DESIGN) ECO=$(ECO_PREVIOUS)

$(FLOW_DIR)/$(FINAL_STAGE).sha256: frozen $(FLOW_DIR)/synth.sha256

# The patched synthesis is the equivalence reference, so the layout of the level includes it.
route: $(NETLIST)

# ---------------------------------------------------------------- held wiring
# Every net but the changed ones must keep the start's wiring byte for byte, and so must every
# line outside the nets.
METAL_HELD      = python3 scripts/def_splice.py --start $(METAL_START) --changes $(METAL_CHANGES) --check
METAL_FAULT_DIR := $(BUILD)/tests/metal

.PHONY: metal-held metal-held-fault metal-rewire-fault metal-drc-fault
metal-held: $(FINAL_DEF)
	@$(METAL_HELD) $(FINAL_DEF)

# One held net whose first wire is moved by a site must fail.
metal-held-fault: $(FINAL_DEF)
	@mkdir -p $(METAL_FAULT_DIR)
	@awk -f tests/cases/metal_held_moved.awk $(FINAL_DEF) > $(METAL_FAULT_DIR)/held_moved.def
	@if cmp -s $(FINAL_DEF) $(METAL_FAULT_DIR)/held_moved.def; then \
	  echo "metal-held-fault: the case changed nothing"; exit 1; fi
	@if $(METAL_HELD) $(METAL_FAULT_DIR)/held_moved.def > $(METAL_FAULT_DIR)/held_moved.txt; then \
	  echo "metal-held-fault: the moved wire passed"; exit 1; fi
	@cat $(METAL_FAULT_DIR)/held_moved.txt
	@test "$$(grep -c '^MISS' $(METAL_FAULT_DIR)/held_moved.txt)" = 1 \
	  && grep -q "^MISS  net .* differs from the start$$" $(METAL_FAULT_DIR)/held_moved.txt \
	  || { echo "metal-held-fault: the moved net is not named alone"; exit 1; }
	@rm $(METAL_FAULT_DIR)/held_moved.def
	@echo "metal-held-fault: the moved wire is caught"

# A rewiring list that names a missing cell must stop the stage before it routes.
metal-rewire-fault: $(FINAL_DEF)
	@mkdir -p $(METAL_FAULT_DIR)/rewire
	@sed -f tests/cases/metal_unknown_cell.sed $(METAL_REWIRING) > $(METAL_FAULT_DIR)/rewire.tcl
	@if cmp -s $(METAL_REWIRING) $(METAL_FAULT_DIR)/rewire.tcl; then \
	  echo "metal-rewire-fault: the case changed nothing"; exit 1; fi
	@cp $(FLOW_DIR)/$(FINAL_STAGE)_dont_touch.txt $(METAL_FAULT_DIR)/rewire/$(FINAL_STAGE)_dont_touch.txt
	@if METAL_STAGE=$(FINAL_STAGE) METAL_OUT=$(METAL_FAULT_DIR)/rewire METAL_START=$(METAL_START) \
	  METAL_REWIRING=$(METAL_FAULT_DIR)/rewire.tcl METAL_STEP=route $(PNR) flow/metal_eco.tcl \
	  > $(METAL_FAULT_DIR)/rewire/route.log 2>&1; then echo "metal-rewire-fault: the missing cell passed"; exit 1; fi
	@grep "metal: no instance for " $(METAL_FAULT_DIR)/rewire/route.log \
	  || { tail -5 $(METAL_FAULT_DIR)/rewire/route.log; echo "metal-rewire-fault: the stage stopped for another reason"; exit 1; }
	@if grep -q "^metal: .* nets held" $(METAL_FAULT_DIR)/rewire/route.log; then \
	  echo "metal-rewire-fault: the stage went on past the missing cell"; exit 1; fi
	@echo "metal-rewire-fault: the missing cell is caught"

# A router's report with one short left in it must stop the stage.
METAL_DRC_REPORT := $(FLOW_DIR)/reports/$(FINAL_STAGE)_drc.rpt

metal-drc-fault: $(FINAL_DEF)
	@mkdir -p $(METAL_FAULT_DIR)
	@awk -f tests/cases/metal_drc_short.awk $(METAL_DRC_REPORT) > $(METAL_FAULT_DIR)/drc_short.rpt
	@if cmp -s $(METAL_DRC_REPORT) $(METAL_FAULT_DIR)/drc_short.rpt; then \
	  echo "metal-drc-fault: the case changed nothing"; exit 1; fi
	@if ( $(call metal_drc,$(METAL_FAULT_DIR)/drc_short.rpt) ) > $(METAL_FAULT_DIR)/drc_short.txt; then \
	  echo "metal-drc-fault: the short passed"; exit 1; fi
	@grep "^metal: 1 routing violations in " $(METAL_FAULT_DIR)/drc_short.txt \
	  || { echo "metal-drc-fault: the stage stopped without its message"; exit 1; }
	@echo "metal-drc-fault: the short is caught"

# ---------------------------------------------------------------- clock against the release
# Every clock sink of the changed block must arrive within 1 ps of the start block's at both
# corners, since the SoC balances to the insertion of the block that it holds.
CLOCK_COMPARE        = python3 scripts/clock_compare.py --tolerance 1.0
CLOCK_COMPARE_FAULTS := $(FLOW_DIR)/tests/clock_compare
CLOCK_CHANGED        := $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_fast.tsv

# compare_pairs(slow changed, fast changed)
compare_pairs = --released $(FROZEN_FLOW_DIR)/reports/clock_$(FROZEN_STAGE)_slow.tsv --changed $(1) \
                --released $(FROZEN_FLOW_DIR)/reports/clock_$(FROZEN_STAGE)_fast.tsv --changed $(2)

.PHONY: clock-compare clock-compare-fault clock-released
clock-released:
	@$(MAKE) --no-print-directory $(FROZEN_FLOW_DIR)/reports/clock_$(FROZEN_STAGE)_slow.tsv \
	  $(FROZEN_FLOW_DIR)/reports/clock_$(FROZEN_STAGE)_fast.tsv DESIGN=$(DESIGN) ECO=$(ECO_PREVIOUS)

clock-compare: $(CLOCK_CHANGED) clock-released
	@$(CLOCK_COMPARE) $(call compare_pairs,$(word 1,$^),$(word 2,$^)) | tee $(FLOW_DIR)/reports/clock_compare.txt

# One register arriving 2 ps late and one sink dropped must each fail.
clock-compare-fault: $(CLOCK_CHANGED) clock-released
	@mkdir -p $(CLOCK_COMPARE_FAULTS)
	@awk -F '\t' -v OFS='\t' '!done && $$2 == "register" { $$7 = sprintf("%.2f", $$7 + 2); done = 1 } { print }' \
	  $(word 2,$^) > $(CLOCK_COMPARE_FAULTS)/late_register.tsv
	@sed '0,/\tregister\t/ {/\tregister\t/d}' $(word 1,$^) > $(CLOCK_COMPARE_FAULTS)/lost_sink.tsv
	@if cmp -s $(word 2,$^) $(CLOCK_COMPARE_FAULTS)/late_register.tsv || \
	    cmp -s $(word 1,$^) $(CLOCK_COMPARE_FAULTS)/lost_sink.tsv; then \
	  echo "clock-compare-fault: a case changed nothing"; exit 1; fi
	@if $(CLOCK_COMPARE) $(call compare_pairs,$(word 1,$^),$(CLOCK_COMPARE_FAULTS)/late_register.tsv) \
	  > $(CLOCK_COMPARE_FAULTS)/late_register.txt; then echo "clock-compare-fault: the late register passed"; exit 1; fi
	@grep -q "^MISS  fast: .* late .* ps$$" $(CLOCK_COMPARE_FAULTS)/late_register.txt
	@if $(CLOCK_COMPARE) $(call compare_pairs,$(CLOCK_COMPARE_FAULTS)/lost_sink.tsv,$(word 2,$^)) \
	  > $(CLOCK_COMPARE_FAULTS)/lost_sink.txt; then echo "clock-compare-fault: the lost sink passed"; exit 1; fi
	@grep -q "^MISS  slow: .* is missing$$" $(CLOCK_COMPARE_FAULTS)/lost_sink.txt
	@grep -h "^MISS" $(CLOCK_COMPARE_FAULTS)/late_register.txt $(CLOCK_COMPARE_FAULTS)/lost_sink.txt
	@echo "clock-compare-fault: the late register and the lost sink are caught"

# ---------------------------------------------------------------- the ECO's own checks
-include $(foreach dir,$(ECO_DIRS),$(wildcard $(dir)/*.mk))

endif
