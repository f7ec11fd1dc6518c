# ---------------------------------------------------------------------------
# Makefile : Islander-EIS build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN       := islander_eis
BUILD        := build
THREADS      ?= 4

# The commit that a generated report names. Files that the reports themselves write (runs/, doc/
# and the README) do not make the source tree dirty.
SOURCE_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || echo -dirty)

.PHONY: all help
all: place

help:
	@echo "targets: bench model model-faults model-test cases synth floorplan place check-floorplan equivalence early route gds clock-report views views-commit hold-census hold-estimates power-classes ci signoff own-checks own-faults"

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

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-ci
ci: model-test signoff-ci flow-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)
