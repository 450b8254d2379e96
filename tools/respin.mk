# EQUIVALENCE OF THE B STEPPING
# The respin's netlist against the patched RTL, as for A. The used spare flops
# keep their names in the layout, so the copy given to the checker takes the
# RTL names that the rewiring file's 'holds' lines give, and the B synthesis
# stages guide it.
EQUIV_B_DIR = $(FLOW_B)/equiv

.PHONY: equivalence-b
equivalence-b: rtl-b
	@$(MAKE) --no-print-directory synth-b
	@$(MAKE) --no-print-directory final-b
	rm -rf $(EQUIV_B_DIR)
	mkdir -p $(EQUIV_B_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_B_DIR)/in/findings.txt -o $(EQUIV_B_DIR)/in/ref.v $(B_RTL_FILES) > $(EQUIV_B_DIR)/ref.log 2>&1
	python3 scripts/equiv_netlist.py --renames $(B_REWIRE) $(FLOW_B)/final.v $(EQUIV_B_DIR)/in/net.v
	cp -r $(FLOW_B)/synth/stages $(EQUIV_B_DIR)/in/stages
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
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_B_DIR)/job.yaml
	cd $$(realpath $(EQUIV_B_DIR)) && eqcheck --config job.yaml
