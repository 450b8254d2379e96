# Pigfish-VTU

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include tools/sim.mk
-include scripts/checks.mk
-include eco/eco.mk
-include tools/respin.mk
-include scripts/xor.mk

SIGNOFF_CONFIG := signoff/pigfish_vtu.toml
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: help test function signoff
help:
	@echo "targets: test function bench model synth floorplan place cts route final early check-floorplan signoff"

# CI STEPS
test:
	scripts/ci_steps.sh function flow-ci equivalence early check-floorplan

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

# WHOLE SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory checks
