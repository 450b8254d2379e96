# BENCH
# BENCH_DESIGN=design_b.json runs the B stepping, with its own RTL and runs.
BENCH_DESIGN ?= design.json
export BENCH_DESIGN
BENCH_BUILD = $(BUILD)/bench$(if $(filter design.json,$(BENCH_DESIGN)),,_$(basename $(notdir $(BENCH_DESIGN))))
bench_field = $(shell python3 -c "import json; v = json.load(open('$(BENCH_DESIGN)'))['bench']['$(1)']; print(' '.join(v) if isinstance(v, list) else v)")
BENCH_TOP = $(call bench_field,top)
BENCH_SECONDS = $(call bench_field,seconds)
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_SOURCES = $(MACRO_MODELS) tests/models/icg_asap7.sv $(BENCH_RTL) $(call bench_field,files)
# Seeds of the simulator's random start state
BENCH_START_SEEDS = 11 12

.PHONY: bench bench-b bench-verilator bench-sim bench-sim-random-start

bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory bench-sim-random-start || status=1; \
	exit $$status

bench-b: rtl-b
	@$(MAKE) --no-print-directory bench BENCH_DESIGN=design_b.json

# Verilator, as sign-off builds it, with a single-threaded model
$(BENCH_BUILD)/verilator/bench: $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --threads 1 -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
		--Mdir $(BENCH_BUILD)/verilator/obj -o ../bench $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# The runs must stay within the seconds that the design file gives them
bench-verilator: $(BENCH_BUILD)/verilator/bench
	@tb/run_bench.sh $(BENCH_BUILD)/verilator $(BENCH_BUILD)/verilator/bench
	@seconds=$$(grep -h "walltime" $(BENCH_BUILD)/verilator/*.log | sed 's/.*walltime \([0-9.]*\) s.*/\1/' | paste -sd+ | bc); \
	echo "simulated for $$seconds s of $(BENCH_SECONDS)"; \
	[ $$(echo "$$seconds <= $(BENCH_SECONDS)" | bc) -eq 1 ]

bench-sim: THREADS = 4
bench-sim:
	@tb/run_bench.sh $(BENCH_BUILD)/sim $(SIM) $(BENCH_SOURCES) --top $(BENCH_TOP)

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
	@tb/run_bench.sh $(BENCH_BUILD)/sim_start_$(BENCH_START_SEED) \
		$(SIM) $(call SIM_RANDOM_START,$(BENCH_START_SEED)) $(BENCH_SOURCES) --top $(BENCH_TOP)
