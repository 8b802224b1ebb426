# ============================================================================
# Makefile
# Protocol models of the raster bank, checked with rumur
# ============================================================================

BUILD   ?= ../build/bank/formal
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-pipeline model-reads model-plan clean

model: model-pipeline model-reads model-plan

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

# Second size of the same model: two readout reads, no clear.
$(BUILD)/bank_pipeline_reads.m: bank_pipeline.m | $(BUILD)
	sed -e 's/^  READS: .*/  READS:        2;/' -e 's/^  CLEARS: .*/  CLEARS:       0;/' $< > $@

$(BUILD)/bank_pipeline.m: bank_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/bank_pipeline_plan.m: bank_pipeline_plan.m | $(BUILD)
	cp $< $@

# Symmetry reduction renames words in a trace, so the failing model runs without it.
$(BUILD)/bank_pipeline_plan.c: RUMUR_FLAGS += --symmetry-reduction off

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "FAIL: $(RUMUR) not found"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the verifier finishes in time and reports no error.
model-pipeline: $(BUILD)/bank_pipeline
	timeout $(LIMIT) $< > $<.log 2>&1 || { tail -40 $<.log; echo "FAIL: bank_pipeline"; exit 1; }
	grep -q "No error found" $<.log
	@grep -E "states, .* rules fired" $<.log

model-reads: $(BUILD)/bank_pipeline_reads
	timeout $(LIMIT) $< > $<.log 2>&1 || { tail -40 $<.log; echo "FAIL: bank_pipeline_reads"; exit 1; }
	grep -q "No error found" $<.log
	@grep -E "states, .* rules fired" $<.log

# The original read-skip rule must fail, with a stale word merged.
model-plan: $(BUILD)/bank_pipeline_plan
	! timeout $(LIMIT) $< > $<.log 2>&1
	grep -q "cell merged out of order" $<.log
	@echo "bank_pipeline_plan: counterexample found as expected"

clean:
	rm -rf $(BUILD)
