# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
# The tree builder's own limits, sourced by the clock tree stage.
export CTS_HOOK = tools/hooks/cts.tcl
# A constraint that matches nothing is only a warning while it is read.
UNMATCHED_CONSTRAINT = STA-[0-9]+\] .*(not found|does nothing)

# EQUIVALENCE CHECK
# The last netlist of the flow against the RTL in functional mode: scan_en is
# held low and the scan outputs come off both sides. The checker refuses links
# and inputs in its working folder, so it runs in the real folder with the
# inputs one below. Synthesis stages guide it.
EQUIV_STAGE ?= route
EQUIV_DIR = $(FLOW_BUILD)/equiv

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r'\n\s*scan_out,', '', text, count=1); \
		text = re.sub(r'\boutput (\[\d+:\d+\] )?scan_out;', r'wire \1scan_out;', text, count=1); \
		open(sys.argv[2], 'w').write(text)" $(FLOW_BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
