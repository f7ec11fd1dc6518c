# ---------------------------------------------------------------------------
# eco.mk : patched sources and the layout stage of an ECO level
# ---------------------------------------------------------------------------

ifneq ($(ECO),)

ECO_DIR          := eco/$(ECO)
ECO_PATCHES      := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE       := $(BUILD)/src
ECO_SOURCE_STAMP := $(BUILD)/src.sha256
ECO_SETTINGS     := $(ECO_DIR)/$(DESIGN).tcl
ECO_SCRIPT       := $(ECO_DIR)/layout.tcl
ECO_CONES        := $(FLOW_DIR)/$(FINAL_STAGE)_cones.tcl
ECO_REGISTERS    := $(shell sed -n 's/^set eco_registers *{\(.*\)}/\1/p' $(ECO_SETTINGS))
ECO_PREFIX       := $(shell sed -n 's/^set eco_prefix *//p' $(ECO_SETTINGS))
FROZEN_FLOW_DIR  := $(FROZEN_BUILD)/flow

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
	@if cmp -s $@.new $@ && test -d $(ECO_SOURCE); then rm $@.new; else mv $@.new $@; echo "patch: inputs changed"; fi

$(ECO_SOURCE)/.patched: $(ECO_SOURCE_STAMP)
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

# A released file whose patched lines have moved on must stop the patch, as must one whose
# context no longer matches.
ECO_FAULT_DIR := $(BUILD)/tests/patch

patch-fault:
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)/changed
	@cp -r $(ECO_COPIED) $(ECO_FAULT_DIR)/changed/
	@sed -i 's/^  localparam logic \[31:0\] BLOCK_ID = .*/  localparam logic [31:0] BLOCK_ID = 32'"'"'h4549_5381;/' \
	  $(ECO_FAULT_DIR)/changed/rtl/config_registers.sv
	@if cmp -s rtl/config_registers.sv $(ECO_FAULT_DIR)/changed/rtl/config_registers.sv; then \
	  echo "patch-fault: the case changed nothing"; exit 1; fi
	@if ( $(call apply_patches,$(ECO_FAULT_DIR)/changed,$(ECO_FAULT_DIR)/changed.log) ) > $(ECO_FAULT_DIR)/result.txt; then \
	  echo "patch-fault: a patch applied to changed context"; exit 1; fi
	@grep -E "^eco: .* does not apply$$" $(ECO_FAULT_DIR)/result.txt
	@echo "patch-fault: the changed context is refused"

# ---------------------------------------------------------------- released database
# The released level is brought up to date in its own folder by its own rules. Its last stage's
# stamp is part of the ECO stage's, so a change of the released block redoes the ECO.
.PHONY: frozen
frozen:
	@$(MAKE) --no-print-directory route DESIGN=$(DESIGN) ECO=

# ---------------------------------------------------------------- ECO stage
# The cones of the changed registers come from the patched synthesis; the stage rebuilds them in
# the released routed block.
$(ECO_CONES): $(NETLIST) scripts/eco_cones.py $(ECO_SETTINGS)
	@python3 scripts/eco_cones.py --netlist $(NETLIST) $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),--liberty $(lib)) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --prefix $(ECO_PREFIX) --out $@

ECO_INPUTS := $(ECO_SCRIPT) $(ECO_SETTINGS) scripts/eco_cones.py flow/modes.tcl constraints/repair.sdc $(SHIFT_SDC) \
              $(sort $(wildcard $(FLOW_HOOKS)/*.tcl)) $(FLOW_SCRIPTS) $(FUNC_SDC) $(FLOW_DIR)/synth.sha256

$(FLOW_DIR)/$(FINAL_STAGE).sha256: frozen $(FLOW_DIR)/synth.sha256 FORCE
	$(call stamp,$(FINAL_STAGE),$(ECO_INPUTS) $(FROZEN_FLOW_DIR)/11_eco.sha256,$(DONT_USE_CELLS) $(THREADS))

$(FLOW_DIR)/$(FINAL_STAGE).odb: $(FLOW_DIR)/$(FINAL_STAGE).sha256 $(ECO_CONES)
	$(call run,$(FINAL_STAGE),$(ECO_SCRIPT),FLOW_DIR=$(FROZEN_FLOW_DIR) ECO_OUT=$(FLOW_DIR) ECO_STAGE=$(FINAL_STAGE) \
	  ECO_SETTINGS=$(ECO_SETTINGS) ECO_CONES=$(ECO_CONES))
	@grep "^eco:" $(FLOW_DIR)/logs/$(FINAL_STAGE).log

$(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/$(FINAL_STAGE).spef: $(FLOW_DIR)/$(FINAL_STAGE).odb ;

# ---------------------------------------------------------------- clock against the release
# Every clock sink of the changed block must arrive within 1 ps of the released block's at both
# corners, since the SoC balances to the released insertion.
CLOCK_COMPARE        = python3 scripts/clock_compare.py --tolerance 1.0
CLOCK_COMPARE_FAULTS := $(FLOW_DIR)/tests/clock_compare

# compare_pairs(slow changed, fast changed)
compare_pairs = --released $(FROZEN_FLOW_DIR)/reports/clock_11_eco_slow.tsv --changed $(1) \
                --released $(FROZEN_FLOW_DIR)/reports/clock_11_eco_fast.tsv --changed $(2)

.PHONY: clock-compare clock-compare-fault
clock-compare: $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_fast.tsv
	@$(MAKE) --no-print-directory $(FROZEN_FLOW_DIR)/reports/clock_11_eco_slow.tsv \
	  $(FROZEN_FLOW_DIR)/reports/clock_11_eco_fast.tsv DESIGN=$(DESIGN) ECO=
	@$(CLOCK_COMPARE) $(call compare_pairs,$(word 1,$^),$(word 2,$^)) | tee $(FLOW_DIR)/reports/clock_compare.txt

# One register arriving 2 ps late and one sink dropped must each fail.
clock-compare-fault: $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_fast.tsv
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

# ---------------------------------------------------------------- picture of the change
ECO_PICTURE := $(RUNS_DIR)/eco_cells.png

$(ECO_PICTURE): $(FINAL_DEF) flow/unit_picture.py
	@mkdir -p $(RUNS_DIR)
	@$(UNIT_PICTURE) --def $(FINAL_DEF) --out $@ --width $(LAYOUT_WIDTH) --mark '$(ECO_PREFIX)*' $(PICTURE_LEFS)

pictures: $(ECO_PICTURE)

endif
