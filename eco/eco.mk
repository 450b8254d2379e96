# B STEPPING
# The B RTL is the frozen RTL with one patch, applied to a copy in the build
# folder. The copy is rewritten only when its content changes.
B_DIR = $(BUILD)/stepping_b
B_PATCH = eco/stepping_b.patch
B_RTL_FILES = $(patsubst rtl/%,$(B_DIR)/rtl/%,$(RTL_FILES))
SIGNOFF_CONFIG_B := signoff/pigfish_vtu_b.toml

.PHONY: rtl-b function-b

$(B_DIR)/rtl.sums: flow-force
	$(call input_sums,$(RTL_FILES) $(B_PATCH),)

$(B_RTL_FILES) &: $(B_DIR)/rtl.sums
	@rm -rf $(B_DIR)/patched && mkdir -p $(B_DIR)/patched $(B_DIR)/rtl
	@cp -r rtl $(B_DIR)/patched/
	@patch --quiet --batch --no-backup-if-mismatch -p1 -d $(B_DIR)/patched < $(B_PATCH)
	@for file in $(B_DIR)/patched/rtl/*; do \
		cmp -s $$file $(B_DIR)/rtl/$$(basename $$file) || cp $$file $(B_DIR)/rtl/; \
	done
	@rm -rf $(B_DIR)/patched
	@touch $(B_RTL_FILES)
	@echo "B RTL in $(B_DIR)/rtl"

rtl-b: $(B_RTL_FILES)

function-b: rtl-b
	signoff run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function_b
