# ---------------------------------------------------------------------------
# setup_paths.mk : worst setup paths of two sign-off runs
# ---------------------------------------------------------------------------

SETUP_BEFORE ?=
SETUP_AFTER  ?= $(SIGNOFF_OUT)
SETUP_MODE   ?= func
SETUP_CORNER ?= SS
SETUP_DIR    := $(BUILD)/setup_paths
SETUP_TABLES  = timing/$(SETUP_MODE)/$(SETUP_CORNER)
SETUP_PATHS   = python3 scripts/setup_paths.py --mode $(SETUP_MODE) --corner $(SETUP_CORNER)

# SETUP_BEFORE names the sign-off folder of the earlier run. SETUP_BEFORE_PATHS and
# SETUP_AFTER_PATHS add path reports for ends that a run's own setup.rpt leaves out.
.PHONY: setup-paths setup-paths-fault
setup-paths:
	@test -n "$(SETUP_BEFORE)" || { echo "setup-paths: SETUP_BEFORE must name the earlier sign-off run"; exit 1; }
	@mkdir -p $(SETUP_DIR)
	@$(SETUP_PATHS) $(SETUP_BEFORE) $(SETUP_AFTER) \
	  $(if $(SETUP_BEFORE_PATHS),--paths-before $(SETUP_BEFORE_PATHS)) \
	  $(if $(SETUP_AFTER_PATHS),--paths-after $(SETUP_AFTER_PATHS)) \
	  > $(SETUP_DIR)/setup_paths.txt || { cat $(SETUP_DIR)/setup_paths.txt; exit 1; }
	@cat $(SETUP_DIR)/setup_paths.txt

# ---------------------------------------------------------------- fault case
# A path report whose first slack no longer matches the timing table must stop the comparison.
SETUP_FAULT := $(SETUP_DIR)/fault

setup-paths-fault:
	@rm -rf $(SETUP_FAULT)
	@mkdir -p $(SETUP_FAULT)/$(SETUP_TABLES) $(SETUP_FAULT)/layout
	@ln -s $(abspath $(SETUP_AFTER))/$(SETUP_TABLES)/sta.tsv $(SETUP_FAULT)/$(SETUP_TABLES)/sta.tsv
	@ln -s $(abspath $(SETUP_AFTER))/layout/final.def $(SETUP_FAULT)/layout/final.def
	@sed -f tests/cases/setup_paths_slack.sed $(SETUP_AFTER)/$(SETUP_TABLES)/setup.rpt \
	  > $(SETUP_FAULT)/$(SETUP_TABLES)/setup.rpt
	@if cmp -s $(SETUP_AFTER)/$(SETUP_TABLES)/setup.rpt $(SETUP_FAULT)/$(SETUP_TABLES)/setup.rpt; then \
	  echo "setup-paths-fault: the case changed nothing"; exit 1; fi

	@if $(SETUP_PATHS) $(SETUP_AFTER) $(SETUP_FAULT) > $(SETUP_FAULT)/setup_paths.txt; then \
	  echo "setup-paths-fault: the wrong slack passed"; exit 1; fi
	@cat $(SETUP_FAULT)/setup_paths.txt
	@grep -q "^setup-paths: setup.rpt: slack of .* is 9999.9 ps, sta.tsv has" $(SETUP_FAULT)/setup_paths.txt \
	  || { echo "setup-paths-fault: the comparison failed for another reason"; exit 1; }
	@echo "setup-paths-fault: the wrong slack is caught"
