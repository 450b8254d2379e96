MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16

# Each run is a model file, a setting of its constants and the verdict
# expected. Runs that must stop on a known counterexample fail if they pass.
MODEL_RUNS := msg_a msg_a_nostale msg_b

msg_a_SOURCE         := model/vtu_msg.m
msg_a_EDIT           :=
msg_a_EXPECT         := stale translation after invalidation
msg_a_nostale_SOURCE := model/vtu_msg.m
msg_a_nostale_EDIT   := s/CHECK_STALE: true; /CHECK_STALE: false;/; s/WITH_RESET: true;/WITH_RESET: false;/; s/WITH_CONTEXT: true;/WITH_CONTEXT: false;/
msg_a_nostale_EXPECT := pass
msg_b_SOURCE         := model/vtu_msg.m
msg_b_EDIT           := s/STEPPING_B: false;/STEPPING_B: true; /
msg_b_EXPECT         := pass

.PHONY: model model-check-tools

model: model-check-tools $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).verdict)
	@cat $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).verdict)

model-check-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler found" >&2; exit 1; }

define MODEL_RULES
$(MODEL_DIR)/$(1).m: $($(1)_SOURCE) model/model.mk | model-check-tools
	@mkdir -p $(MODEL_DIR)
	cp $$< $$@
	@if [ -n "$($(1)_EDIT)" ]; then \
	  sed -i '$($(1)_EDIT)' $$@; \
	  if cmp -s $$< $$@; then echo "model: edit for $(1) changed nothing" >&2; exit 1; fi; \
	fi

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	rumur --threads $(MODEL_THREADS) $$< -o $$@.c
	cc $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RULES,$(run))))

# A run is judged by its own status line, so a crash or a cut-off log
# never reads as a pass.
$(MODEL_DIR)/%.verdict: $(MODEL_DIR)/%
	@rm -f $@
	@start=$$(date +%s); ./$< > $<.log 2>&1; status=$$?; end=$$(date +%s); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $<.log | tail -1); \
	if grep -q 'No error found' $<.log && [ $$status -eq 0 ]; then got=pass; \
	elif grep -q "$($*_EXPECT)" $<.log && [ "$($*_EXPECT)" != pass ] && [ $$status -ne 0 ]; then got="$($*_EXPECT)"; \
	else got="failed (exit $$status)"; fi; \
	line=$$(printf '%-16s %10s states %5s s  %s' $* "$$states" $$((end - start)) "$$got"); \
	if [ "$$got" = "$($*_EXPECT)" ]; then echo "$$line" > $@; \
	else echo "$$line, expected $($*_EXPECT), see $<.log" >&2; exit 1; fi
