# ---------------------------------------------------------------------------
# Makefile : Islander-EIS build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
THREADS      ?= 4

# Levels: the base block, its four-lane derivative (make DESIGN=islander_eis_l4 ...) and its 1.2 GHz
# speed grade (DESIGN=islander_eis_1200). The base builds in build/, every other level in a folder of
# its own under it. Each level has its own layout settings, by stage, in flow/LEVEL.
DESIGN       ?= islander_eis
LEVELS       := islander_eis islander_eis_l4 islander_eis_1200
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN must be one of $(LEVELS))
endif
ifeq ($(DESIGN),islander_eis)
DESIGN_JSON  := design.json
BUILD        := build
else
DESIGN_JSON  := designs/$(DESIGN).json
BUILD        := build/$(DESIGN)
endif

# Speed grades: a level laid out anew from a patched copy of rtl/ and tb/ in its build folder, which
# takes release 2.1's patches and then its own, with constraints of its own clock.
GRADES       := islander_eis_1200
ifneq ($(filter $(DESIGN),$(GRADES)),)
GRADE_DIR      := grade_1200
SOURCE_PATCHES := $(sort $(wildcard eco/metal_1/*.patch)) $(sort $(wildcard $(GRADE_DIR)/*.patch))
SIGNOFF_SCRIPTS = clock-report clock-report-fault check-floorplan check-floorplan-fault own-checks own-faults \
                  soc-feed-points-check soc-feed-points-fault hold-branches hold-branches-fault \
                  clock-document clock-document-fault abstract-check abstract-check-fault pictures \
                  hold-census hold-census-fault power-classes power-classes-fault gds-fault select-paths \
                  cases-check cases-check-fault setup-paths-fault pin-compare pin-compare-fault \
                  spare-cells spare-cells-fault revision-cells revision-cells-fault \
                  front-gate front-gate-fault bench-reach-fault patch-fault $(GRADE_SCRIPTS)
endif

# ECO levels: a released level with a metal-only change on its routed DEF (make ... ECO=metal1 or
# ECO=metal2, and ECO=metal1 at the grade). The start level still builds in its own folder: the
# released level for a first metal revision, and the level of the revision before for a later one.
# The patched sources, their synthesis and the metal-only stage go to build/LEVEL, and that stage is
# the level's last, so that the reports, views and checks behind it read the changed block. Each
# revision's patches apply after those of the revisions before it.
ECO          ?=
ECOS         := metal1 metal2
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO must be one of $(ECOS))
endif
ifneq ($(GRADE_DIR),)
ifneq ($(ECO),metal1)
$(error a speed grade takes ECO=metal1 alone)
endif
ECO_DIRS       := $(GRADE_DIR)/metal_1
else
ECO_DIRS       := eco/metal_1 $(if $(filter metal2,$(ECO)),eco/metal_2)
endif
ECO_DIR        := $(lastword $(ECO_DIRS))
SOURCE_PATCHES := $(SOURCE_PATCHES) $(foreach dir,$(ECO_DIRS),$(sort $(wildcard $(dir)/*.patch)))
ECO_PREVIOUS   := $(if $(filter metal2,$(ECO)),metal1)
LEVEL          := $(DESIGN)_$(ECO)
RELEASED_BUILD := $(BUILD)
FROZEN_BUILD   := $(if $(ECO_PREVIOUS),build/$(DESIGN)_$(ECO_PREVIOUS),$(BUILD))
FROZEN_STAGE   := $(if $(ECO_PREVIOUS),12_$(ECO_PREVIOUS),11_eco)
BUILD          := build/$(LEVEL)
DESIGN_JSON    := designs/$(LEVEL).json
override FINAL_STAGE      := $(if $(ECO_PREVIOUS),13,12)_$(ECO)
override TREE_STAGES      := $(FINAL_STAGE)
override CLOCK_STAGES     := $(FINAL_STAGE)
override VIEWS_COMMIT_DIR := views/$(LEVEL)
METAL_START    := $(FROZEN_BUILD)/flow/$(FROZEN_STAGE).def
METAL_REWIRING := $(ECO_DIR)/$(DESIGN).tcl
SIGNOFF_SCRIPTS  = clock-report clock-report-fault clock-compare clock-compare-fault own-checks own-faults \
                   soc-feed-points-check soc-feed-points-fault hold-branches hold-branches-fault \
                   clock-document clock-document-fault abstract-check abstract-check-fault pictures \
                   hold-census hold-census-fault power-classes power-classes-fault gds-fault select-paths \
                   cases-check cases-check-fault setup-paths-fault pin-compare pin-compare-fault \
                   spare-cells spare-cells-fault revision-cells revision-cells-fault \
                   front-gate front-gate-fault bench-reach-fault patch-fault \
                   metal-held metal-held-fault metal-rewire-fault metal-drc-fault $(ECO_SCRIPTS) $(GRADE_SCRIPTS)
else
LEVEL        := $(DESIGN)
endif
SIGNOFF_OUT  := build/signoff/$(LEVEL)
FLOW_CONFIG  := $(foreach part,setup floorplan clock eco,flow/$(DESIGN)/$(part).tcl)
export DESIGN_JSON FLOW_CONFIG

# The commit that a generated report names. Files that the reports themselves write (runs/, doc/
# and the README) do not make the source tree dirty.
SOURCE_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || echo -dirty)

.PHONY: all help
all: place

help:
	@echo "targets: bench model model-faults model-test cases synth floorplan place check-floorplan equivalence early route gds clock-report views views-commit hold-census hold-estimates power-classes select-paths setup-paths gds-fault cases-check pin-compare spare-cells revision-cells front-gate patch bench-lanes reset-entry-fault read-issue-fault ci signoff own-checks own-faults (DESIGN=islander_eis, islander_eis_l4 or islander_eis_1200; ECO=metal1 or metal2 for the ECO levels of the first two, ECO=metal1 for the grade's)"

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
-include scripts/front_gate.mk
-include scripts/spares.mk
-include scripts/pins.mk
-include flow/metal.mk
-include eco/eco.mk
-include $(if $(GRADE_DIR),$(wildcard $(GRADE_DIR)/*.mk))

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

# The base level runs the models, the lock and its own checks; the derivative then runs its
# bench, coverage, mutants and flow through placement, and the last ECO level of each its patched
# bench, the early sign-off of its patched synthesis and the ECO's own short checks (ECO_CI). Each
# released level also runs the front gate bench and the fault cases of the gate and of the bench's
# reach assertions. The speed grade runs its patched bench, its flow through placement with the
# early sign-off of the placed design, and its own fault cases (GRADE_CI), and its ECO level as the
# other ECO levels, with the grade's fault cases too.
.PHONY: ci signoff-ci ci-derivatives ci-benches ci-ecos ci-grades early-netlist
ifneq ($(ECO),)
ci: signoff-ci early-netlist $(ECO_CI) $(if $(GRADE_DIR),$(GRADE_CI))
else ifneq ($(GRADE_DIR),)
ci: signoff-ci flow-ci $(GRADE_CI)
else ifeq ($(DESIGN),islander_eis)
ci: model-test signoff-ci ci-benches flow-ci ci-derivatives ci-ecos ci-grades
else
ci: signoff-ci ci-benches flow-ci
endif

ci-benches: front-gate front-gate-fault bench-reach-fault

ci-derivatives:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_l4 CI_CHECKS=design,bench,coverage,mutants

ci-ecos:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis ECO=metal2 CI_CHECKS=design,bench
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_l4 ECO=metal2 CI_CHECKS=design,bench

ci-grades:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_1200 CI_CHECKS=design,bench
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_1200 ECO=metal1 CI_CHECKS=design,bench

signoff-ci: $(if $(ECO)$(GRADE_DIR),patch)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)

early-netlist: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST)
