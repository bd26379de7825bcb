# Leg matcher slice: build, test and sign-off entry points.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
CONFIG := signoff/leg_matcher.toml
THREADS ?= 8

include flow/flow.mk
include model/model.mk

.PHONY: all test ci ci-function ci-early signoff signoff-command bench

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# PLACED DESIGN
ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/ci/early

# CI ENTRY
test ci:
	scripts/run_checks.sh ci-function ci-flow ci-equiv ci-early check-floorplan-selftest

# SIGN-OFF
# The command first, then the project's own checks of what it does not measure.
signoff: final handoff
	scripts/run_checks.sh signoff-command check-slvt check-scan check-scan-selftest check-slvt-selftest report-clocks

signoff-command:
	signoff run $(CONFIG) -j 4

all: final handoff
