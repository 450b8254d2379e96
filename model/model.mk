MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16

# Each run is a model file, the constants it changes and the verdict
# expected. The first A run must stop on the erratum, so a pass is a failure.
MODEL_RUNS := msg_a msg_a_nostale msg_b pipe_a pipe_b pipe_ctx pipe_parked

msg_a_SOURCE          := model/vtu_msg.m
msg_a_SET             :=
msg_a_EXPECT          := stale translation after invalidation
msg_a_nostale_SOURCE  := model/vtu_msg.m
msg_a_nostale_SET     := CHECK_STALE=false
msg_a_nostale_EXPECT  := pass
msg_b_SOURCE          := model/vtu_msg.m
msg_b_SET             := STEPPING_B=true
msg_b_EXPECT          := pass
pipe_a_SOURCE         := model/vtu_pipe.m
pipe_a_SET            :=
pipe_a_EXPECT         := pass
pipe_b_SOURCE         := model/vtu_pipe.m
pipe_b_SET            := STEPPING_B=true
pipe_b_EXPECT         := pass
pipe_ctx_SOURCE       := model/vtu_pipe.m
pipe_ctx_SET          := INVALIDATIONS=false CONTEXT_CHANGES=true RESETS=true
pipe_ctx_EXPECT       := pass
pipe_parked_SOURCE    := model/vtu_pipe.m
pipe_parked_SET       := ENTRIES=3 SLOTS=1 INVALIDATIONS=false
pipe_parked_EXPECT    := pass

.PHONY: model model-check-tools

model: model-check-tools $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).verdict)
	@rumur --version
	@echo "models at $$(git log -1 --format=%h -- model)$$(git diff --quiet HEAD -- model || echo " with local changes"), $$(date -u +"%Y-%m-%d %H:%M UTC")"
	@cat $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).verdict)

model-check-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler found" >&2; exit 1; }

# A constant is set by name, and a name that is missing or a value that
# did not take stops the run.
define MODEL_RULES
$(MODEL_DIR)/$(1).m: $($(1)_SOURCE) model/model.mk | model-check-tools
	@mkdir -p $(MODEL_DIR)
	cp $$< $$@
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$@ || { echo "model: constant $$$$name not found in $$<" >&2; exit 1; }; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@; \
	  grep -q "^  $$$$name: $$$$value;" $$@ || { echo "model: constant $$$$name not set" >&2; exit 1; }; \
	done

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
	rules=$$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' $<.log | tail -1); \
	if grep -q 'No error found' $<.log && [ $$status -eq 0 ]; then got=pass; \
	elif grep -q "$($*_EXPECT)" $<.log && [ "$($*_EXPECT)" != pass ] && [ $$status -ne 0 ]; then got="$($*_EXPECT)"; \
	else got="failed (exit $$status)"; fi; \
	line=$$(printf '%-14s %10s states %10s rules %5s s  %s' $* "$$states" "$$rules" $$((end - start)) "$$got"); \
	if [ "$$got" = "$($*_EXPECT)" ]; then echo "$$line" > $@; \
	else echo "$$line, expected $($*_EXPECT), see $<.log" >&2; exit 1; fi
