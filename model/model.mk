MODEL_DIR := $(BUILD)/model
MODEL_SRC := model/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# MODEL CONFIGURATIONS
# name: model file, then constants changed from the values in the file
model_axi := pfu_axi
model_pipeline := pfu_pipeline
model_axi_four_entries := pfu_axi ENTRIES=4 LIST_CAP=2 QUEUE_DEPTH=3
model_pipeline_deep := pfu_pipeline FILLS=3 QUEUE_DEPTH=4
model_pipeline_two_sets := pfu_pipeline SETS=2 IDS=4 QUEUE_DEPTH=2
model_pipeline_masked := pfu_pipeline FORWARD=2 REPLAY=0 FILLS=3 QUEUE_DEPTH=4
MODEL_RUNS := axi axi_four_entries pipeline pipeline_deep pipeline_two_sets pipeline_masked

# VARIANTS THAT MUST FAIL
# each with the failure it must report
model_release_early := pfu_axi RELEASE_ON_LAST_BEAT=0
expect_release_early := invariant "a free entry has no read outstanding" failed
model_no_list_cap := pfu_axi LIST_CAP=3
expect_no_list_cap := deadlock
model_no_forward := pfu_pipeline FORWARD=0
expect_no_forward := invariant "no two ways of one set hold the same valid tag" failed
model_no_replay := pfu_pipeline REPLAY=0
expect_no_replay := hit reads the record of another ID
model_no_same_index := pfu_pipeline SAME_INDEX_RULE=0
expect_no_same_index := hit reads a way that holds no record
MODEL_FAILS := release_early no_list_cap no_forward no_replay no_same_index

.PHONY: model model-counterexamples $(addprefix model-,$(MODEL_RUNS) $(MODEL_FAILS))

model: $(addprefix model-,$(MODEL_RUNS))

model-counterexamples: $(addprefix model-,$(MODEL_FAILS))

$(MODEL_DIR):
	mkdir -p $@

# BUILD ONE VERIFIER
# The constants are edited in a copy, and an edit that matches no line stops
# the build, so that a variant can never run as the unchanged model.
define model_verifier
$(MODEL_DIR)/$(1): $(MODEL_SRC)/$(firstword $(model_$(1))).m model/model.mk | $(MODEL_DIR)
	cp $$< $$@.m
	for edit in $(wordlist 2,99,$(model_$(1))); do \
	  name=$$$${edit%%=*}; value=$$$${edit#*=}; \
	  sed -i -E "s/^(  $$$$name :) -?[0-9]+;/\1 $$$$value;/" $$@.m; \
	  grep -Eq "^  $$$$name : $$$$value;" $$@.m || { echo "model: no constant $$$$name in $$<"; exit 1; }; \
	done
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $$@.c $$@.m
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $$@ $$@.c -lpthread
endef
$(foreach run,$(MODEL_RUNS) $(MODEL_FAILS),$(eval $(call model_verifier,$(run))))

# RUNS THAT MUST PASS
define model_pass
model-$(1): $(MODEL_DIR)/$(1)
	@status=0; timeout $(MODEL_SECONDS) $$< > $$<.log 2>&1 || status=$$$$?; \
	grep -E "states, .* rules fired" $$<.log | sed 's/^[[:space:]]*/model $(1): /'; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q "No error found" $$<.log; then \
	  grep -E "failed|error|deadlock|not hit" $$<.log | head -5; \
	  echo "model $(1): FAIL, see $$<.log"; exit 1; fi; \
	echo "model $(1): PASS"
endef
$(foreach run,$(MODEL_RUNS),$(eval $(call model_pass,$(run))))

# RUNS THAT MUST FAIL WITH THEIR OWN COUNTEREXAMPLE
define model_fail
model-$(1): $(MODEL_DIR)/$(1)
	@status=0; timeout $(MODEL_SECONDS) $$< > $$<.log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] && grep -qF '$(expect_$(1))' $$<.log; then \
	  echo 'model $(1): counterexample found as expected: $(expect_$(1))'; \
	else \
	  echo 'model $(1): FAIL, expected: $(expect_$(1))'; exit 1; fi
endef
$(foreach run,$(MODEL_FAILS),$(eval $(call model_fail,$(run))))
