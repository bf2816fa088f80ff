# Protocol models and the throughput cycle model
#
#   make -C model                  check both Murphi models
#   make -C model messages         step protocol only
#   make -C model bank_pipeline    bank pipeline, both revisions
#   make -C model broken           broken copies, each must fail its check
#   make -C model cycle            throughput and directory fill study

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDARY:

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --counterexample-trace diff

.PHONY: all messages bank_pipeline broken cycle clean

all: messages bank_pipeline

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that runs out of time fails like one that finds an error.
messages: $(BUILD)/messages
	timeout $(TIME_LIMIT) $< | tee $(BUILD)/messages.log

# The revision is a constant of the model, so each one is its own verifier.
$(BUILD)/bank_pipeline_%.m: bank_pipeline.m | $(BUILD)
	sed 's/^  REVISION: .*;/  REVISION: $(shell echo $* | tr a-z A-Z);/' $< > $@

$(BUILD)/bank_pipeline_%.c: $(BUILD)/bank_pipeline_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

bank_pipeline: $(BUILD)/bank_pipeline_base $(BUILD)/bank_pipeline_forward
	timeout $(TIME_LIMIT) $(BUILD)/bank_pipeline_base | tee $(BUILD)/bank_pipeline_base.log
	timeout $(TIME_LIMIT) $(BUILD)/bank_pipeline_forward | tee $(BUILD)/bank_pipeline_forward.log

broken: | $(BUILD)
	THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./broken.sh $(BUILD) | tee $(BUILD)/broken.log

cycle:
	python3 cycle_model.py

clean:
	rm -rf $(BUILD)
