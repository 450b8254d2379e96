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
	@echo "targets: test function function-b function-fast bench model synth floorplan place cts route final rtl-b final-b equivalence-b xor rtl-fast synth-fast final-fast equivalence-fast early-fast views early checks checks-b checks-fast check-floorplan signoff"

# CI STEPS
# Chains run side by side, each one step after another: A's function checks,
# B's function checks, and the flow. The flow chain goes through A's
# route and its checks, then A's final layout, the respin with its equivalence
# check and the base-layer XOR.
# function-b and equivalence-b both read the B RTL copy, so it is built once
# before the chains start, and their makes take its sums as they stand. Two
# chains then never rewrite the copy at once.
# The fast grade's flow is a fourth chain, with its equivalence check, early
# sign-off and floorplan check.
# The flow keeps its pinned 8 threads and the fast grade's its 4. Each function
# run takes 7 cores. At 4, its bench runs waited behind the bench, coverage and
# mutant compiles, each on one core, with half the machine idle. The two flow
# chains end within about 25 minutes, well before the function runs.
CI_SIGNOFF_JOBS ?= 7
test:
	scripts/ci_steps.sh SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) --first rtl-b --old-file $(B_DIR)/rtl.sums \
		-- function \
		-- function-b \
		-- flow-ci equivalence early check-floorplan final equivalence-b xor \
		-- flow-ci-fast equivalence-fast early-fast check-floorplan-fast

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

# WHOLE SIGN-OFF
# Both steppings and the fast grade, then the own checks of each layout and the
# XOR of A's and B's base layers. Every step runs even when one before it
# fails, and the target fails if any did. make signoff SIGNOFF_FLAGS=--release
# runs the release bars.
SIGNOFF_FLAGS ?=

# B's and the fast grade's sign-off read their patched RTL and its synthesis as
# well as their layouts.
signoff: final final-b synth-b final-fast
	$(MAKE) --no-print-directory views STEPPING=b
	$(MAKE) --no-print-directory views STEPPING=fast
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run $(SIGNOFF_CONFIG_FAST) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks-b || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks-fast || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory xor || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 7 steps failed (A, B and fast grade sign-off $(SIGNOFF_FLAGS), own checks of the three layouts, base-layer XOR)"; \
	[ $$failed -eq 0 ]
