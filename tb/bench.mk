# BENCH
BENCH_BUILD = $(BUILD)/bench
bench_field = $(shell python3 -c "import json; v = json.load(open('design.json'))['bench']['$(1)']; print(' '.join(v) if isinstance(v, list) else v)")
BENCH_TOP = $(call bench_field,top)
BENCH_SECONDS = $(call bench_field,seconds)
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
# Each run's plusargs with commas for spaces, so that make can list them
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_SOURCES = $(MACRO_MODELS) tests/models/icg_asap7.sv $(RTL_FILES) $(call bench_field,files)
# Seeds of the simulator's random start state
BENCH_START_SEEDS = 11 12

# Runs a command per run, reads the last line of each log and prints the tally.
# $(1) log folder, $(2) command before the plusargs
define bench_runs
	@mkdir -p $(1); \
	passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(1)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
		$(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); grep -m 5 "^ERROR" $$log; \
		fi; \
		echo "$$result $$args ($$log)"; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "runs took $$seconds s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-verilator bench-sim bench-sim-random-start

bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory bench-sim-random-start || status=1; \
	exit $$status

# Verilator, as sign-off builds it, with a single-threaded model
$(BENCH_BUILD)/verilator/bench: $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --threads 1 -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
		--Mdir $(BENCH_BUILD)/verilator/obj -o ../bench $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# The runs must stay within the seconds that design.json gives them
bench-verilator: $(BENCH_BUILD)/verilator/bench
	$(call bench_runs,$(BENCH_BUILD)/verilator,$(BENCH_BUILD)/verilator/bench) && \
	seconds=$$(grep -h "walltime" $(BENCH_BUILD)/verilator/*.log | sed 's/.*walltime \([0-9.]*\) s.*/\1/' | paste -sd+ | bc); \
	echo "simulated for $$seconds s of $(BENCH_SECONDS)"; \
	[ $$(echo "$$seconds <= $(BENCH_SECONDS)" | bc) -eq 1 ]

bench-sim: THREADS = 4
bench-sim:
	$(call bench_runs,$(BENCH_BUILD)/sim,$(SIM) $(BENCH_SOURCES) --top $(BENCH_TOP))

# The simulator starts the design from random two-state values
bench-sim-random-start: THREADS = 4
bench-sim-random-start:
	@[ -n "$(call SIM_RANDOM_START,1)" ] || { echo "FAIL: tools/ gives no SIM_RANDOM_START"; exit 1; }
	@status=0; \
	for seed in $(BENCH_START_SEEDS); do \
		$(MAKE) --no-print-directory bench-sim-seed BENCH_START_SEED=$$seed || status=1; \
	done; \
	exit $$status

.PHONY: bench-sim-seed
bench-sim-seed: THREADS = 4
bench-sim-seed:
	$(call bench_runs,$(BENCH_BUILD)/sim_start_$(BENCH_START_SEED), \
		$(SIM) $(call SIM_RANDOM_START,$(BENCH_START_SEED)) $(BENCH_SOURCES) --top $(BENCH_TOP))
