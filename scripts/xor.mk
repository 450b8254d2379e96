# BASE-LAYER XOR
# Every layer below M1 of the B layout against the A layout, both flat. Like
# the views, it reads the layouts as they stand and never rebuilds them.
XOR_BUILD = $(BUILD)/xor
XOR_RESULT = $(XOR_BUILD)/base_xor.csv
XOR_A = $(FLOW_BUILD)/final.gds
XOR_B = $(BUILD)/flow_b/final.gds
GDS_XOR = $(PYTHON_EXE) scripts/gds_xor.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --cell-gds $(CELL_GDS) --threads 4

.PHONY: xor xor-fault

xor:
	@mkdir -p $(XOR_BUILD)
	$(GDS_XOR) --top $(DESIGN_TOP) --target "make xor" --out $(XOR_RESULT) $(XOR_A) $(XOR_B)

# The XOR must fail on a copy of A with one cell moved by one site and pass A
# against itself. An input that it cannot judge must stop it with status 2:
# an empty well layer, a layer that the map lacks, a file that is no GDS, and
# a layout without the top cell.
XOR_FAULTS = $(XOR_BUILD)/faults
xor-fault:
	@mkdir -p $(XOR_FAULTS)
	$(PYTHON_EXE) tests/cases/moved_cell.py --top $(DESIGN_TOP) $(XOR_A) $(XOR_FAULTS)/moved_cell.gds
	$(PYTHON_EXE) tests/cases/broken_gds.py --top $(DESIGN_TOP) --clear 1/0 $(XOR_A) $(XOR_FAULTS)/no_well.gds
	$(PYTHON_EXE) tests/cases/broken_gds.py --top $(DESIGN_TOP) --add 250/0 $(XOR_A) $(XOR_FAULTS)/unmapped.gds
	echo "no layout" > $(XOR_FAULTS)/unreadable.gds
	@for case in moved_cell:1:FAIL self:0:PASS no_well:2:well unmapped:2:250/0 unreadable:2:"cannot read" \
		no_top:2:"no top cell"; do \
		name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; phrase=$${rest#*:}; \
		changed=$(XOR_FAULTS)/$$name.gds; \
		[ $$name = self ] && changed=$(XOR_A); \
		[ $$name = no_top ] && changed=$(firstword $(CELL_GDS)); \
		start=$$(date +%s); \
		$(GDS_XOR) --top $(DESIGN_TOP) --target "make xor-fault" --out $(XOR_FAULTS)/$$name.csv \
			$(XOR_A) $$changed > $(XOR_FAULTS)/$$name.log 2>&1; \
		status=$$?; \
		echo "$$name: status $$status in $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq $$expected ] || { cat $(XOR_FAULTS)/$$name.log; echo "xor-fault: $$name ended with $$status, not $$expected"; exit 1; }; \
		said=$$(grep -h "$$phrase" $(XOR_FAULTS)/$$name.log | tail -1); \
		[ -n "$$said" ] || { echo "xor-fault: $$name did not say $$phrase"; exit 1; }; \
		echo "    $$said"; \
	done
	@echo "the XOR fails on the moved cell, passes A against itself and stops on all four bad inputs"
