# Protocol models

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16
MODEL_RUMUR := rumur --pack-state off --set-capacity 536870912
MODEL_FAILING := crf_pipeline_next_read_in_r1 crf_pipeline_clear_live_on_append \
	crf_pipeline_release_class_of_self crf_pipeline_late_slot_to_second \
	crf_messages_credit_before_cycle_4 crf_messages_coprocessor_keeps_work \
	crf_messages_release_clears_on_intake

.PHONY: model model-pipeline model-messages model-variants model-always
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
MODEL_SIZES := crf_pipeline_one_group crf_pipeline_full_set
.SECONDARY: $(patsubst %,$(MODEL_DIR)/%.m,$(MODEL_SIZES) $(MODEL_FAILING))

model: model-pipeline model-variants model-messages

model-pipeline: $(patsubst %,$(MODEL_DIR)/%.pass,crf_pipeline $(MODEL_SIZES))
model-messages: $(MODEL_DIR)/crf_messages.pass
model-variants: $(patsubst %,$(MODEL_DIR)/%.fail,$(MODEL_FAILING))

# Give one group two slots
$(MODEL_DIR)/crf_pipeline_one_group.m: model/crf_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e "s/^  GROUPS: 2;/  GROUPS: 1;/" -e "s/^  SLOTS: 1;/  SLOTS: 2;/" $< > $@
	test $$(grep -c -E "^  GROUPS: 1;|^  SLOTS: 2;" $@) = 2 || { echo "model: sizes not found in $<"; rm -f $@; exit 1; }

# Fill the set with four keys in four entries and one group of two slots
# Atomics are left out here, because with them the run does not finish in ten
# minutes, and a full set does not depend on the class.
$(MODEL_DIR)/crf_pipeline_full_set.m: model/crf_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e "s/^  ENTRIES: 3;/  ENTRIES: 4;/" -e "s/^  KEYS: 3;/  KEYS: 4;/" -e "s/^  GROUPS: 2;/  GROUPS: 1;/" \
	  -e "s/^  SLOTS: 1;/  SLOTS: 2;/" -e "s/^  ATOMICS: true;/  ATOMICS: false;/" $< > $@
	test $$(grep -c -E "^  (ENTRIES|KEYS): 4;|^  GROUPS: 1;|^  SLOTS: 2;|^  ATOMICS: false;" $@) = 5 || { echo "model: sizes not found in $<"; rm -f $@; exit 1; }

# Set one switch of a known bad variant
define model_switch
	@mkdir -p $(MODEL_DIR)
	switch=$$(echo $* | tr a-z A-Z); \
	sed "s/^\(  $$switch:\) false;/\1 true;/" $< > $@; \
	grep -q "^  $$switch: true;" $@ || { echo "model: no switch $$switch in $<"; rm -f $@; exit 1; }
endef

$(MODEL_DIR)/crf_pipeline_%.m: model/crf_pipeline.m
	$(model_switch)

$(MODEL_DIR)/crf_messages_%.m: model/crf_messages.m
	$(model_switch)

# Generate the checkers, two threads for a full run and one for a short trace
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --threads 2 --output $@ $<

$(MODEL_DIR)/crf_pipeline_one_group.c: $(MODEL_DIR)/crf_pipeline_one_group.m
	$(MODEL_RUMUR) --threads 2 --output $@ $<

$(MODEL_DIR)/crf_pipeline_full_set.c: $(MODEL_DIR)/crf_pipeline_full_set.m
	$(MODEL_RUMUR) --threads 2 --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --threads 1 --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Run a checker with a time limit and keep its log
define model_run
	@echo "model: running $(1), limit $(MODEL_SECONDS) s"
	@{ timeout $(MODEL_SECONDS) stdbuf -oL $(MODEL_DIR)/$(1).verifier; echo $$? > $(MODEL_DIR)/$(1).status; } \
	  | tee $(MODEL_DIR)/$(1).log \
	  | grep --line-buffered -E "states explored|failed|error\(s\)|No error|[0-9]+ states, "
	@if [ "$$(cat $(MODEL_DIR)/$(1).status)" = 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_SECONDS) s"; exit 1; fi
endef

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier model-always
	$(call model_run,$*)
	@if [ "$$(cat $(MODEL_DIR)/$*.status)" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; fi
	@echo "model: $* passed"
	@touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier model-always
	$(call model_run,$*)
	@if [ "$$(cat $(MODEL_DIR)/$*.status)" = 0 ] || ! grep -q "error(s) found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* found no error, but it is a known bad variant"; exit 1; fi
	@echo "model: $* fails as expected, trace in $(MODEL_DIR)/$*.log"
	@touch $@
