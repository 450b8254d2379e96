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
-include flow/compact.mk
-include flow/lp.mk
-include tools/respin.mk
-include scripts/xor.mk

SIGNOFF_CONFIG := signoff/pigfish_vtu.toml
SIGNOFF_JOBS ?= 8

.PHONY: help test function signoff
help:
	@echo "targets: test function function-b function-fast function-compact function-lp bench model synth floorplan place cts route final rtl-b final-b equivalence-b xor rtl-fast synth-fast final-fast equivalence-fast early-fast synth-compact final-compact equivalence-compact early-compact rtl-lp synth-lp final-lp equivalence-lp early-lp views early checks checks-b checks-fast checks-compact checks-lp check-floorplan signoff"

# CI STEPS
# Chains run side by side, each one step after another: A's function checks,
# B's function checks, and the flow. The flow chain goes through A's
# route and its checks, then A's final layout, the respin with its equivalence
# check and the base-layer XOR.
# function-b, equivalence-b and the compact derivative's chain read the B RTL
# copy, so it is built once before the chains start, and their makes take its
# sums as they stand. Two chains then never rewrite the copy at once.
# The fast grade's flow is a fourth chain, with its equivalence check, early
# sign-off and floorplan check. The compact derivative's flow is a fifth, with
# the same three checks. The low-power derivative has RTL of its own, so it
# adds its function checks with the count of macro clock edges, and its flow
# with the same three checks. Its RTL copy is built once before the chains
# too.
# The flow keeps its pinned 8 threads, and the fast grade and the compact
# derivative their 4. Each function step runs its bench, coverage and mutant
# checks side by side, and its mutant run takes 7 jobs for the mutant
# simulations. The flow chains end within about 25 minutes, before the
# function runs.
CI_SIGNOFF_JOBS ?= 7
test:
	scripts/ci_steps.sh SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) --first rtl-b --old-file $(B_DIR)/rtl.sums \
		--first rtl-lp --old-file $(LP_DIR)/rtl.sums \
		-- function \
		-- function-b \
		-- function-lp macro_clocks macro_clocks-selftest \
		-- flow-ci equivalence early check-floorplan final equivalence-b xor \
		-- flow-ci-fast equivalence-fast early-fast check-floorplan-fast \
		-- flow-ci-compact equivalence-compact early-compact check-floorplan-compact \
		-- flow-ci-lp equivalence-lp early-lp check-floorplan-lp check-floorplan-gate-fault-lp

# FUNCTION CHECKS
# The bench, coverage and mutant checks each build the locked bench, about 25
# minutes on one core, and one sign-off run builds them one after another. Each
# goes in a run of its own instead, the three side by side, and the target fails
# if any of them does. The bench and coverage runs take one job each, since
# their simulations take under a minute.
define function_runs
	@mkdir -p $(dir $(2)); \
	signoff run $(1) -j 1 --only lock,design,bench --out $(2)_bench > $(2)_bench.log 2>&1 & bench=$$!; \
	signoff run $(1) -j 1 --only coverage --out $(2)_coverage > $(2)_coverage.log 2>&1 & coverage=$$!; \
	signoff run $(1) -j $(SIGNOFF_JOBS) --only mutants --out $(2)_mutants > $(2)_mutants.log 2>&1 & mutants=$$!; \
	failed=0; \
	for run in bench coverage mutants; do wait $${!run} || failed=$$((failed + 1)); cat $(2)_$$run.log; done; \
	[ $$failed -eq 0 ]
endef

function:
	$(call function_runs,$(SIGNOFF_CONFIG),$(BUILD)/signoff/function)

# WHOLE SIGN-OFF
# Both steppings, the fast grade, the compact and the low-power derivatives,
# then the own checks of each layout and the XOR of A's and B's base layers. Every step runs
# even when one before it fails, and the target fails if any did. make signoff
# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=

# The sign-off runs go in groups, one group after another, and the runs of a
# group side by side. The default runs A beside B, then the fast grade beside
# the compact derivative, then the low-power derivative alone;
# SIGNOFF_GROUPS="a b fast compact lp" runs one at a time.
# A whole run's processes summed at most 22.1 GB of resident memory (A at 12
# jobs, the compact derivative 21.4 GB at 10), and used about 5 cores on
# average, so two fit the machine's 47 GB and 15 cores, and three would not.
# Each run of a pair takes WHOLE_JOBS checks at a time.
SIGNOFF_GROUPS ?= a,b fast,compact lp
WHOLE_JOBS ?= 7
SIGNOFF_LOGS = $(BUILD)/signoff_logs
comma := ,
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff_runs = $(subst $(comma), ,$(SIGNOFF_GROUPS))
ifneq ($(words $(signoff_runs)) $(sort $(signoff_runs)),5 a b compact fast lp)
$(error SIGNOFF_GROUPS must name a, b, fast, compact and lp once each)
endif
endif

# B's, the fast grade's and the derivatives' sign-off read their patched RTL
# and its synthesis as well as their layouts.
signoff: SIGNOFF_STARTED := $(shell date +%s)
signoff: final final-b synth-b final-fast final-compact final-lp
	$(MAKE) --no-print-directory views STEPPING=b
	$(MAKE) --no-print-directory views STEPPING=fast
	$(MAKE) --no-print-directory views STEPPING=compact
	$(MAKE) --no-print-directory views STEPPING=lp
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=0; \
	declare -A config=([a]=$(SIGNOFF_CONFIG) [b]=$(SIGNOFF_CONFIG_B) [fast]=$(SIGNOFF_CONFIG_FAST) \
		[compact]=$(SIGNOFF_CONFIG_COMPACT) [lp]=$(SIGNOFF_CONFIG_LP)); \
	for group in $(SIGNOFF_GROUPS); do \
		for run in $${group//,/ }; do \
			rm -f $(SIGNOFF_LOGS)/$$run.status; \
			echo "start signoff run $${config[$$run]}, log in $(SIGNOFF_LOGS)/$$run.log"; \
			{ start=$$(date +%s); \
			  signoff run $${config[$$run]} -j $(WHOLE_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$run.log 2>&1; \
			  status=$$?; \
			  echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_LOGS)/$$run.status; } & \
		done; \
		wait; \
		for run in $${group//,/ }; do \
			cat $(SIGNOFF_LOGS)/$$run.log; \
			read -r status seconds < $(SIGNOFF_LOGS)/$$run.status || { status="no status"; seconds=?; }; \
			echo "signoff run $${config[$$run]}: exit $$status, $$seconds s"; \
			[ "$$status" = 0 ] || failed=$$((failed + 1)); \
		done; \
	done; \
	for check in checks checks-b checks-fast checks-compact checks-lp xor; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check && status=0 || { status=$$?; failed=$$((failed + 1)); }; \
		echo "make $$check: exit $$status, $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: $$failed of 11 steps failed (A, B, fast grade, compact and low-power sign-off $(SIGNOFF_FLAGS), own checks of the five layouts, base-layer XOR)"; \
	echo "signoff: $$(( $$(date +%s) - $(SIGNOFF_STARTED) )) s in all"; \
	[ $$failed -eq 0 ]
