# ---------------------------------------------------------------------------
# Makefile : Islander-EIS build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN       := islander_eis
BUILD        := build
THREADS      ?= 4

.PHONY: all help
all: place

help:
	@echo "targets: bench model vectors synth floorplan place check-floorplan eqcheck early ci signoff"

-include $(wildcard tools/*.mk)
-include flow/flow.mk
-include $(wildcard model/*.mk)
-include tb/bench.mk
-include scripts/checks.mk
