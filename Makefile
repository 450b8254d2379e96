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
-include flow/fast.mk
-include tools/respin.mk
-include scripts/xor.mk

SIGNOFF_CONFIG := signoff/pigfish_vtu.toml
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: help test function signoff
help:
	@echo "targets: test function function-b bench model synth floorplan place cts route final rtl-b final-b equivalence-b xor views early checks checks-b check-floorplan signoff"

# CI STEPS
# Three chains run side by side, each one step after another: A's function
# checks, B's function checks, and the flow. The flow chain goes through A's
# route and its checks, then A's final layout, the respin with its equivalence
# check and the base-layer XOR.
# function-b and equivalence-b both read the B RTL copy, so it is built once
# before the chains start, and their makes take its sums as they stand. Two
# chains then never rewrite the copy at once.
# The flow keeps its pinned 8 threads, and each function run takes 4 cores
# instead of SIGNOFF_JOBS, which keeps the three chains near the 15 cores of the
# CI machine.
CI_SIGNOFF_JOBS ?= 4
test:
	scripts/ci_steps.sh SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) --first rtl-b --old-file $(B_DIR)/rtl.sums \
		-- function \
		-- function-b \
		-- flow-ci equivalence early check-floorplan final equivalence-b xor

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

# WHOLE SIGN-OFF
# Both steppings, then the own checks and the XOR of their base layers. Every
# step runs even when one before it fails, and the target fails if any did.
# make signoff SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=

# B's sign-off reads the patched RTL and its synthesis as well as its layout.
signoff: final final-b synth-b
	$(MAKE) --no-print-directory views STEPPING=b
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks-b || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory xor || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 5 steps failed (A and B sign-off $(SIGNOFF_FLAGS), own checks of A and B, base-layer XOR)"; \
	[ $$failed -eq 0 ]
