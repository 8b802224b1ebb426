# ============================================================================
# merge.mk
# Exhaustive check of the bank merge arithmetic
# ============================================================================

MERGE_VERILATOR ?= verilator
MERGE_BUILD     ?= build/merge
MERGE_JOBS      ?= 4
MERGE_TIMEOUT   ?= 120
MERGE_DIR        = tests/merge
MERGE_RTL        = rtl/gad_bank_merge_terms.sv rtl/gad_bank_merge.sv
MERGE_SOURCES    = $(MERGE_DIR)/merge_pair.sv $(MERGE_DIR)/merge_check.cpp

.PHONY: check-merge test-check-merge

# Build of the check against the RTL files in $(1), into the folder $(2)
merge_build = \
  if ! command -v $(MERGE_VERILATOR) > /dev/null; then \
    echo "FAIL  merge: $(MERGE_VERILATOR) not found"; exit 1; \
  fi; \
  mkdir -p $(2) && \
  if ! $(MERGE_VERILATOR) --cc --exe --build -j $(MERGE_JOBS) -O3 --x-assign fast --x-initial fast \
      --top-module merge_pair -Mdir $(abspath $(2))/obj -o merge_check \
      $(abspath $(1) $(MERGE_SOURCES)) > $(2)/build.log 2>&1; then \
    cat $(2)/build.log; echo "FAIL  merge: build failed in $(2)"; exit 1; \
  fi

# ============================================================================
# Check
# ============================================================================

check-merge:
	@$(call merge_build,$(MERGE_RTL),$(MERGE_BUILD)); \
	timeout $(MERGE_TIMEOUT) $(MERGE_BUILD)/obj/merge_check

# ============================================================================
# Failing case
# ============================================================================

# The rounding row is taken out of a copy of the RTL, so a blend with a
# falling sample rounds toward minus infinity. The check must fail on it.
MERGE_BAD = $(MERGE_BUILD)/bad

test-check-merge:
	@rm -rf $(MERGE_BAD)/rtl; mkdir -p $(MERGE_BAD)/rtl && \
	cp $(MERGE_RTL) $(MERGE_BAD)/rtl/ && \
	sed -i 's/ + {8.d0, {8{falling}}}//' $(MERGE_BAD)/rtl/gad_bank_merge.sv && \
	if cmp -s rtl/gad_bank_merge.sv $(MERGE_BAD)/rtl/gad_bank_merge.sv; then \
	  echo "FAIL  test-check-merge: planted error did not apply"; exit 1; \
	fi; \
	$(call merge_build,$(addprefix $(MERGE_BAD)/,$(MERGE_RTL)),$(MERGE_BAD)); \
	status=0; \
	timeout $(MERGE_TIMEOUT) $(MERGE_BAD)/obj/merge_check > $(MERGE_BAD)/check.log 2>&1 || status=$$?; \
	cat $(MERGE_BAD)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  merge: " $(MERGE_BAD)/check.log; then \
	  echo "FAIL  test-check-merge: check did not fail on the planted error"; exit 1; \
	fi; \
	echo "PASS  test-check-merge: check fails on the planted error"
