# ---------------------------------------------------------------------------
# trial.mk : metal revision 1 of the base by a metal-only ECO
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

# ---------------------------------------------------------------- trial
# Metal revision 1 of the base: the patched RTL and bench in the trial's folder, their synthesis
# as the reference, the stage on the base's routed DEF, and a sign-off of the changed block.
METAL_TRIAL        := eco/metal_trial
METAL_TRIAL_BUILD  := $(BUILD)/metal_trial
METAL_TRIAL_SOURCE := $(METAL_TRIAL_BUILD)/src
METAL_TRIAL_PATCH  := $(METAL_TRIAL)/1_rtl.patch
METAL_TRIAL_JSON   := $(METAL_TRIAL_BUILD)/islander_eis_metal_trial.json
METAL_TRIAL_FLOW   := $(METAL_TRIAL_BUILD)/flow
METAL_TRIAL_STAGE  := 12_metal
METAL_TRIAL_CONFIG := $(METAL_TRIAL)/islander_eis_metal_trial.toml
METAL_TRIAL_OUT    := $(BUILD)/signoff/metal_trial
METAL_TRIAL_CHECKS := frozen,goals,equiv,rtl,bench,gatesim,design,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,constrained,exceptions

METAL_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_TRIAL_BUILD) DESIGN_JSON=$(METAL_TRIAL_JSON) \
                   FINAL_STAGE=$(METAL_TRIAL_STAGE) METAL_START=$(FINAL_DEF) METAL_REWIRING=$(METAL_TRIAL)/rewire.tcl

# apply_metal_patch(FOLDER, LOG): a hunk that needs fuzz or an offset stops the trial
apply_metal_patch = patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(METAL_TRIAL_PATCH) > $(2) 2>&1 \
	  || { cat $(2); echo "metal-trial: $(METAL_TRIAL_PATCH) does not apply"; exit 1; }; \
	if grep -q "offset" $(2); then cat $(2); echo "metal-trial: $(METAL_TRIAL_PATCH) applies only with an offset"; exit 1; fi

$(METAL_TRIAL_BUILD)/src.sha256: FORCE
	@mkdir -p $(METAL_TRIAL_BUILD)
	@{ sha256sum $(METAL_TRIAL_PATCH) $$(find rtl tb -type f | sort); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(METAL_TRIAL_SOURCE); then rm $@.new; else mv $@.new $@; echo "metal-trial patch: inputs changed"; fi

$(METAL_TRIAL_SOURCE)/.patched: $(METAL_TRIAL_BUILD)/src.sha256
	@rm -rf $(METAL_TRIAL_SOURCE)
	@mkdir -p $(METAL_TRIAL_SOURCE)
	@cp -r rtl tb $(METAL_TRIAL_SOURCE)/
	@$(call apply_metal_patch,$(METAL_TRIAL_SOURCE),$(METAL_TRIAL_BUILD)/patch.log)
	@touch $@
	@echo "metal-trial patch: applied in $(METAL_TRIAL_SOURCE)"

# The copy's description is the base's with its RTL and bench files taken from the copy.
$(METAL_TRIAL_JSON): $(METAL_TRIAL_SOURCE)/.patched $(DESIGN_JSON)
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  copied = lambda path: sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [copied(path) for path in design["files"]]; \
	  design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(METAL_TRIAL_SOURCE) $@

.PHONY: metal-trial metal-trial-level metal-trial-layout metal-trial-signoff metal-held metal-held-fault metal-rewire-fault metal-drc-fault

# The trial is made for the base only, and never by make signoff.
metal-trial-level:
	@test "$(DESIGN)" = islander_eis || { echo "metal-trial: the trial is made on the base level"; exit 1; }

metal-trial-layout: metal-trial-level $(FLOW_DIR)/$(FINAL_STAGE).odb $(METAL_TRIAL_JSON)
	@$(METAL_TRIAL_MAKE) synth
	@$(METAL_TRIAL_MAKE) views

metal-trial-signoff:
	signoff run $(METAL_TRIAL_CONFIG) -D build=$(BUILD) --only $(METAL_TRIAL_CHECKS) --out $(METAL_TRIAL_OUT) -j 6

metal-trial: metal-trial-layout
	@$(MAKE) --no-print-directory metal-held metal-held-fault metal-rewire-fault metal-drc-fault
	@$(MAKE) --no-print-directory metal-trial-signoff

# ---------------------------------------------------------------- held wiring
# Every net but the changed ones must keep the start's wiring byte for byte, and so must every
# line outside the nets.
METAL_TRIAL_DEF    := $(METAL_TRIAL_FLOW)/$(METAL_TRIAL_STAGE).def
METAL_HELD         = python3 scripts/def_splice.py --start $(FINAL_DEF) \
                     --changes $(METAL_TRIAL_FLOW)/$(METAL_TRIAL_STAGE)_changes.txt --check
METAL_FAULT_DIR    := $(METAL_TRIAL_BUILD)/tests

metal-held:
	@$(METAL_HELD) $(METAL_TRIAL_DEF)

# One held net whose first wire is moved by a site must fail.
metal-held-fault:
	@mkdir -p $(METAL_FAULT_DIR)
	@awk -f tests/cases/metal_held_moved.awk $(METAL_TRIAL_DEF) > $(METAL_FAULT_DIR)/held_moved.def
	@if cmp -s $(METAL_TRIAL_DEF) $(METAL_FAULT_DIR)/held_moved.def; then \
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
metal-rewire-fault:
	@mkdir -p $(METAL_FAULT_DIR)/rewire
	@sed -f tests/cases/metal_unknown_cell.sed $(METAL_TRIAL)/rewire.tcl > $(METAL_FAULT_DIR)/rewire.tcl
	@if cmp -s $(METAL_TRIAL)/rewire.tcl $(METAL_FAULT_DIR)/rewire.tcl; then \
	  echo "metal-rewire-fault: the case changed nothing"; exit 1; fi
	@cp $(METAL_TRIAL_FLOW)/$(METAL_TRIAL_STAGE)_dont_touch.txt $(METAL_FAULT_DIR)/rewire/$(METAL_TRIAL_STAGE)_dont_touch.txt
	@if METAL_STAGE=$(METAL_TRIAL_STAGE) METAL_OUT=$(METAL_FAULT_DIR)/rewire METAL_START=$(FINAL_DEF) \
	  METAL_REWIRING=$(METAL_FAULT_DIR)/rewire.tcl METAL_STEP=route $(PNR) flow/metal_eco.tcl \
	  > $(METAL_FAULT_DIR)/rewire/route.log 2>&1; then echo "metal-rewire-fault: the missing cell passed"; exit 1; fi
	@grep "metal: no instance for " $(METAL_FAULT_DIR)/rewire/route.log \
	  || { tail -5 $(METAL_FAULT_DIR)/rewire/route.log; echo "metal-rewire-fault: the stage stopped for another reason"; exit 1; }
	@if grep -q "^metal: .* nets held" $(METAL_FAULT_DIR)/rewire/route.log; then \
	  echo "metal-rewire-fault: the stage went on past the missing cell"; exit 1; fi
	@echo "metal-rewire-fault: the missing cell is caught"

# A router's report with one short left in it must stop the stage.
METAL_DRC_REPORT := $(METAL_TRIAL_FLOW)/reports/$(METAL_TRIAL_STAGE)_drc.rpt

metal-drc-fault:
	@mkdir -p $(METAL_FAULT_DIR)
	@awk -f tests/cases/metal_drc_short.awk $(METAL_DRC_REPORT) > $(METAL_FAULT_DIR)/drc_short.rpt
	@if cmp -s $(METAL_DRC_REPORT) $(METAL_FAULT_DIR)/drc_short.rpt; then \
	  echo "metal-drc-fault: the case changed nothing"; exit 1; fi
	@if ( $(call metal_drc,$(METAL_FAULT_DIR)/drc_short.rpt) ) > $(METAL_FAULT_DIR)/drc_short.txt; then \
	  echo "metal-drc-fault: the short passed"; exit 1; fi
	@grep "^metal: 1 routing violations in " $(METAL_FAULT_DIR)/drc_short.txt \
	  || { echo "metal-drc-fault: the stage stopped without its message"; exit 1; }
	@echo "metal-drc-fault: the short is caught"
