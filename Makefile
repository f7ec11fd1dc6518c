# ---------------------------------------------------------------------------
# Makefile : Islander-EIS build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
THREADS      ?= 4

# Levels: the base block, and its four-lane derivative (make DESIGN=islander_eis_l4 ...). The base
# builds in build/, a derivative in a folder of its own under it, with its own layout settings.
DESIGN       ?= islander_eis
LEVELS       := islander_eis islander_eis_l4
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN must be one of $(LEVELS))
endif
ifeq ($(DESIGN),islander_eis)
DESIGN_JSON  := design.json
BUILD        := build
FLOW_CONFIG  := flow/config.tcl
else
DESIGN_JSON  := designs/$(DESIGN).json
BUILD        := build/$(DESIGN)
FLOW_CONFIG  := flow/$(DESIGN)/config.tcl
endif

# ECO levels: a released level with a functional change made on its routed database (make ...
# ECO=capability). The released level still builds in its own folder and is the ECO's start; the
# patched sources, their synthesis and the ECO stage go to build/LEVEL, and the ECO stage is the
# level's last, so that the reports, views and checks behind it read the changed block.
ECO          ?=
ECOS         := capability
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO must be one of $(ECOS))
endif
LEVEL        := $(DESIGN)_$(ECO)
FROZEN_BUILD := $(BUILD)
BUILD        := build/$(LEVEL)
DESIGN_JSON  := designs/$(LEVEL).json
override FINAL_STAGE      := 12_$(ECO)
override TREE_STAGES      := $(FINAL_STAGE)
override CLOCK_STAGES     := $(FINAL_STAGE)
override VIEWS_COMMIT_DIR := views/$(LEVEL)
SIGNOFF_SCRIPTS := clock-report clock-report-fault clock-compare clock-compare-fault own-checks own-faults \
                   soc-feed-points-check soc-feed-points-fault hold-branches hold-branches-fault \
                   clock-document clock-document-fault abstract-check abstract-check-fault pictures \
                   hold-census hold-census-fault power-classes power-classes-fault gds-fault select-paths \
                   cases-check cases-check-fault setup-paths-fault patch-fault
else
LEVEL        := $(DESIGN)
endif
SIGNOFF_OUT  := build/signoff/$(LEVEL)
export DESIGN_JSON FLOW_CONFIG

# The commit that a generated report names. Files that the reports themselves write (runs/, doc/
# and the README) do not make the source tree dirty.
SOURCE_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || echo -dirty)

.PHONY: all help
all: place

help:
	@echo "targets: bench model model-faults model-test cases synth floorplan place check-floorplan equivalence early route gds clock-report views views-commit hold-census hold-estimates power-classes select-paths setup-paths gds-fault cases-check ci signoff own-checks own-faults (DESIGN=islander_eis or islander_eis_l4)"

-include $(wildcard tools/*.mk)
-include flow/flow.mk
-include $(wildcard model/*.mk)
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/own.mk
-include scripts/clocks.mk
-include scripts/power.mk
-include scripts/hold.mk
-include scripts/pictures.mk
-include scripts/abstract.mk
-include scripts/census.mk
-include scripts/gds.mk
-include scripts/setup_paths.mk
-include eco/eco.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

# The base level runs the models, the lock and its own checks; each derivative then runs its
# bench, coverage, mutants and flow through placement, and each ECO level its patched bench and
# the early sign-off of its patched synthesis.
.PHONY: ci signoff-ci ci-derivatives ci-ecos early-netlist
ifneq ($(ECO),)
ci: signoff-ci early-netlist
else ifeq ($(DESIGN),islander_eis)
ci: model-test signoff-ci flow-ci ci-derivatives ci-ecos
else
ci: signoff-ci flow-ci
endif

ci-derivatives:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_l4 CI_CHECKS=design,bench,coverage,mutants

ci-ecos:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis ECO=capability CI_CHECKS=design,bench
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_l4 ECO=capability CI_CHECKS=design,bench

signoff-ci: $(if $(ECO),patch)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)

early-netlist: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST)
