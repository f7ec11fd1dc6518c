# ---------------------------------------------------------------------------
# Makefile : Islander-EIS build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
THREADS      ?= 4

# Levels: the base block, and its four-lane derivative (make DESIGN=islander_eis_l4 ...). The base
# builds in build/, a derivative in a folder of its own under it. Each level has its own layout
# settings, by stage, in flow/LEVEL.
DESIGN       ?= islander_eis
LEVELS       := islander_eis islander_eis_l4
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

LEVEL        := $(DESIGN)
SIGNOFF_OUT  := build/signoff/$(LEVEL)
FLOW_CONFIG  := $(foreach part,setup floorplan clock eco,flow/$(DESIGN)/$(part).tcl)
export DESIGN_JSON FLOW_CONFIG

# The commit that a generated report names. Files that the reports themselves write (runs/, doc/
# and the README) do not make the source tree dirty.
SOURCE_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || echo -dirty)

.PHONY: all help
all: place

help:
	@echo "targets: bench model model-faults model-test cases synth floorplan place check-floorplan equivalence early route gds clock-report views views-commit hold-census hold-estimates power-classes select-paths setup-paths gds-fault cases-check pin-compare spare-cells revision-cells front-gate metal-trial ci signoff own-checks own-faults (DESIGN=islander_eis or islander_eis_l4)"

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
-include eco/metal_trial/trial.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

# The base level runs the models, the lock and its own checks; the derivative then runs its
# bench, coverage, mutants and flow through placement. Each level also runs the front gate bench
# and the fault cases of the gate and of the bench's reach assertions.
.PHONY: ci signoff-ci ci-derivatives ci-benches
ifeq ($(DESIGN),islander_eis)
ci: model-test signoff-ci ci-benches flow-ci ci-derivatives
else
ci: signoff-ci ci-benches flow-ci
endif

ci-benches: front-gate front-gate-fault bench-reach-fault

ci-derivatives:
	$(MAKE) --no-print-directory ci DESIGN=islander_eis_l4 CI_CHECKS=design,bench,coverage,mutants

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)
