# ============================================================================
# checks.mk
# Own sign-off checks and their failing cases
# ============================================================================

CHECK_PYTHON   ?= python3
CHECK_OPENROAD ?= openroad
CHECK_THREADS  ?= 3
CHECK_BUILD    ?= build/checks
CHECK_RESULTS  ?= build/flow/results/ihp-sg13g2/gadolinite/base
CHECK_SIGNOFF  ?= build/signoff/gadolinite
CHECK_SIGNOFF_120 ?= build/signoff/gadolinite_120
CHECK_DIR       = signoff/checks
CHECK_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Inputs
CHECK_SCAN_NETLIST       ?= $(CHECK_RESULTS)/6_final.v
CHECK_SCAN_CHAINS        ?= $(CHECK_RESULTS)/4_scan_chains.txt
CHECK_FOUR_STATE_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_BIST_NETLIST       ?= $(CHECK_RESULTS)/6_final.v
CHECK_LAYOUT_ODB         ?= $(CHECK_RESULTS)/6_final.odb
CHECK_LAYOUT_BARE_ODB    ?= $(CHECK_RESULTS)/3_place.odb
CHECK_LAYOUT_FLOOR_ODB   ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_PADS               ?= flow/gadolinite/pads.csv
CHECK_CURRENT_DIR        ?= $(CHECK_SIGNOFF)/ir
CHECK_CURRENT_ODB        ?= $(CHECK_RESULTS)/6_final.odb
CHECK_TECH_LEF           ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_TOP_LAYER_ODB      ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SCAN_PORTS_ODB     ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SCAN_PORTS_CHAINS  ?= $(CHECK_RESULTS)/4_scan_chains.txt
CHECK_SCAN_PORTS_MODES   ?= flow/gadolinite/func_mode.sdc flow/gadolinite/bist_mode.sdc
CHECK_SCAN_PORTS_REPORT  ?= $(CHECK_BUILD)/scan_ports.txt
CHECK_HEADER_PLANT       ?= signoff/checks/header_latency_plant.txt
CHECK_HEADER_PERIOD      ?= 9.523
CHECK_HEADER_BUILD       ?= $(CHECK_BUILD)/header_latency
CHECK_ANTENNA_GDS        ?= $(CHECK_RESULTS)/gadolinite.gds
CHECK_ANTENNA_BUILD      ?= $(CHECK_BUILD)/antenna_gds
CHECK_ANTENNA_TIMEOUT    ?= 7200

CHECK_TARGETS = check-scan-shift check-four-state check-bist-netlist check-layout-figures check-current-density check-top-layer \
                check-scan-ports check-grades check-current-density-120 check-header-latency check-antenna-gds

.PHONY: check-own test-own-checks $(CHECK_TARGETS)

# ============================================================================
# Checks
# ============================================================================

check-scan-shift:
	cd $(CHECK_DIR) && $(CHECK_PYTHON) scan_shift.py $(abspath $(CHECK_SCAN_NETLIST)) \
	  --chains $(abspath $(CHECK_SCAN_CHAINS)) --build $(abspath $(CHECK_BUILD))/scan_shift \
	  --threads $(CHECK_THREADS)

check-four-state:
	cd $(CHECK_DIR) && $(CHECK_PYTHON) four_state.py $(abspath $(CHECK_FOUR_STATE_NETLIST)) \
	  --build $(abspath $(CHECK_BUILD))/four_state

check-bist-netlist:
	cd $(CHECK_DIR) && $(CHECK_PYTHON) bist_netlist.py $(abspath $(CHECK_BIST_NETLIST)) \
	  --build $(abspath $(CHECK_BUILD))/bist_netlist --threads $(CHECK_THREADS)

check-layout-figures:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECK_DIR)/layout_figures.py $(CHECK_LAYOUT_ODB) --pads $(CHECK_PADS)

check-current-density:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECK_DIR)/current_density.py $(CHECK_CURRENT_DIR) --lef $(CHECK_TECH_LEF) --odb $(CHECK_CURRENT_ODB)

# The 120 MHz grade's own power, at 1.25 times its workload
check-current-density-120:
	$(CHECK_MAKE) check-current-density CHECK_CURRENT_DIR=$(CHECK_SIGNOFF_120)/ir

check-top-layer:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECK_DIR)/top_layer.py $(CHECK_TOP_LAYER_ODB)

# Proof of the scan input exception of func and bist, with the delay cells
# at the chain ends listed in its report
check-scan-ports:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECK_DIR)/scan_ports.py $(CHECK_SCAN_PORTS_ODB) --modes $(CHECK_SCAN_PORTS_MODES) \
	  --chains $(CHECK_SCAN_PORTS_CHAINS) --report $(CHECK_SCAN_PORTS_REPORT)

check-grades:
	$(CHECK_PYTHON) $(CHECK_DIR)/grades.py $(CHECK_GRADES_ARGS)

# The workload and rate runs of the locked bench on rtl/, which must pass,
# and on a copy with one more header cycle, in which both must fail
check-header-latency:
	cd $(CHECK_DIR) && $(CHECK_PYTHON) header_latency.py --plant $(abspath $(CHECK_HEADER_PLANT)) \
	  --period-ns $(CHECK_HEADER_PERIOD) --build $(abspath $(CHECK_HEADER_BUILD)) --threads $(CHECK_THREADS)

# Antenna ratios on the GDS with the metal and gates inside the memories and
# pad cells, counting a diode only from the metal that joins it
check-antenna-gds:
	$(CHECK_PYTHON) $(CHECK_DIR)/antenna_gds.py $(CHECK_ANTENNA_GDS) --build $(CHECK_ANTENNA_BUILD) \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_ANTENNA_TIMEOUT)

# Every check runs even when an earlier one fails.
check-own:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "==== $$target"; \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: all passed"

# ============================================================================
# Documents
# ============================================================================

PADS_DOC_ODB ?= $(CHECK_RESULTS)/6_final.odb
PADS_DOC_RUN ?=

.PHONY: pads-doc

pads-doc:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python doc/pads.py $(PADS_DOC_ODB) --pads $(CHECK_PADS) --out doc/pads.rst \
	  $(if $(PADS_DOC_RUN),--run $(PADS_DOC_RUN))

CLOCK_FIGURES_ODB     ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_FIGURES_SPEF    ?= $(CHECK_SIGNOFF)/parasitics
CLOCK_FIGURES_SDC     ?= flow/gadolinite/func.sdc
CLOCK_FIGURES_CORNERS ?= slow fast
CLOCK_FIGURES_BUILD   ?= $(CHECK_BUILD)/clock_figures

.PHONY: clock-figures

# One session for each corner, with only that corner loaded
clock-figures:
	@failed=""; \
	for corner in $(CLOCK_FIGURES_CORNERS); do \
	  GAD_CLOCK_CORNER=$$corner GAD_CLOCK_ODB=$(CLOCK_FIGURES_ODB) GAD_CLOCK_SPEF_DIR=$(CLOCK_FIGURES_SPEF) \
	  GAD_CLOCK_SDC=$(CLOCK_FIGURES_SDC) GAD_CLOCK_BUILD=$(CLOCK_FIGURES_BUILD) \
	  $(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/lib/clock_figures.tcl \
	  || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-figures: failed:$$failed"; exit 1; fi

# The same tree timed with the 120 MHz grade's constraints
clock-figures-120:
	$(CHECK_MAKE) clock-figures CLOCK_FIGURES_SDC=flow/gadolinite/func_120.sdc \
	  CLOCK_FIGURES_BUILD=$(CHECK_BUILD)/clock_figures_120

# Where the hold cells sit and why the deepest clk_core branch is deep, at
# the fast corner. Fails when the hold cells are over their target.
HOLD_PAIRS_ODB    ?= $(CHECK_RESULTS)/6_final.odb
HOLD_PAIRS_SPEF   ?= $(CHECK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
HOLD_PAIRS_REPORT ?= $(CHECK_BUILD)/hold_pairs.txt

.PHONY: hold-pairs

hold-pairs:
	@mkdir -p $(dir $(HOLD_PAIRS_REPORT))
	GAD_HOLD_ODB=$(HOLD_PAIRS_ODB) GAD_HOLD_SPEF=$(HOLD_PAIRS_SPEF) GAD_HOLD_SDC=$(CLOCK_FIGURES_SDC) \
	  GAD_HOLD_REPORT=$(HOLD_PAIRS_REPORT) \
	  $(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/lib/hold_pairs.tcl

# ============================================================================
# RTL lint
# ============================================================================

# Verilator's lint of rtl/ with the kit's models, judged against the fault
# table and the counted warnings of the verification plan, and Yosys's check
# for variables with two drivers
LINT_VERILATOR ?= verilator
LINT_KIT       ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
LINT_RTL       ?= rtl
LINT_PLAN      ?= doc/verification.rst
LINT_BUILD     ?= build/lint
LINT_CASE       = tests/cases/check_rtl_lint_two_writers.txt
LINT_SAME_CASE  = tests/cases/check_rtl_lint_same_clock.txt

.PHONY: lint test-own-rtl_lint test-own-rtl_lint_same_clock

lint:
	@$(CHECK_PYTHON) $(CHECK_DIR)/rtl_lint.py --rtl $(LINT_RTL) --kit $(LINT_KIT) --plan $(LINT_PLAN) \
	  --build $(LINT_BUILD) --verilator $(LINT_VERILATOR)

# ============================================================================
# Failing cases
# ============================================================================

# Each case under tests/cases/check_* is a bad input. Its check must exit
# non-zero and print FAIL for the item that the case names after 'expect:'.
CHECK_CASES = $(CHECK_BUILD)/cases

# The hand-off readback needs the views of make handoff and fails without them.
CHECK_CASE_TARGETS = $(addprefix test-own-,scan_shift four_state bist_netlist bist_netlist_runs layout_bare \
                       layout_pads current_density current_density_unjudged top_layer clock_figures \
                       clock_figures_targets hold_pairs clock_gating clock_gating_open scan_ports rtl_lint \
                       rtl_lint_same_clock grades grades_bound header_latency antenna_gds) \
                     test-handoff-read

define CHECK_EXPECT
status=0; ( $(2) ) > $(CHECK_CASES)/$(1).log 2>&1 || status=$$?; \
for item in $$(sed -n 's/^# expect: *//p' $(3)); do \
  if [ $$status -eq 0 ] || ! grep -q "^FAIL  $$item " $(CHECK_CASES)/$(1).log; then \
    echo "FAIL  $(1): $$item did not fail (exit $$status, log $(CHECK_CASES)/$(1).log)"; exit 1; \
  fi; \
  echo "PASS  $(1): $$(grep "^FAIL  $$item " $(CHECK_CASES)/$(1).log | head -1)"; \
done
endef

test-own-checks:
	@failed=""; \
	for target in $(CHECK_CASE_TARGETS); do \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-own-checks: not shown failing:$$failed"; exit 1; fi; \
	echo "test-own-checks: every check failed on its bad input"

.PHONY: test-own-scan_shift test-own-four_state test-own-bist_netlist test-own-bist_netlist_runs \
        test-own-layout_bare test-own-layout_pads test-own-current_density

test-own-grades test-own-grades_bound: test-own-%:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,$*,$(CHECK_MAKE) check-grades CHECK_GRADES_ARGS=--plant=tests/cases/check_$*_extra.txt,tests/cases/check_$*_extra.txt)

test-own-scan_shift:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/netlist_fault.py $(CHECK_SCAN_NETLIST) tests/cases/check_scan_shift_broken.txt \
	  $(CHECK_CASES)/scan_shift_broken.v --chains $(CHECK_SCAN_CHAINS)
	@$(call CHECK_EXPECT,scan_shift,$(CHECK_MAKE) check-scan-shift \
	  CHECK_SCAN_NETLIST=$(CHECK_CASES)/scan_shift_broken.v CHECK_BUILD=$(CHECK_CASES),tests/cases/check_scan_shift_broken.txt)

test-own-four_state:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/netlist_fault.py $(CHECK_FOUR_STATE_NETLIST) \
	  tests/cases/check_four_state_divider.txt $(CHECK_CASES)/four_state_divider.v
	@$(call CHECK_EXPECT,four_state,$(CHECK_MAKE) check-four-state \
	  CHECK_FOUR_STATE_NETLIST=$(CHECK_CASES)/four_state_divider.v CHECK_BUILD=$(CHECK_CASES),tests/cases/check_four_state_divider.txt)

test-own-bist_netlist:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,bist_netlist,cd $(CHECK_DIR) && $(CHECK_PYTHON) bist_netlist.py \
	  $(abspath $(CHECK_BIST_NETLIST)) --build $(abspath $(CHECK_BUILD))/bist_netlist --threads $(CHECK_THREADS) \
	  --stuck $$(sed -n 's/^stuck //p' $(abspath tests/cases/check_bist_netlist_stuck.txt)),tests/cases/check_bist_netlist_stuck.txt)

# The stuck cell is held in the first of the two BISTs, while the check
# expects its fail bit after the second only.
BIST_RUNS_CASE = tests/cases/check_bist_netlist_first_run.txt

test-own-bist_netlist_runs:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,bist_netlist_runs,cd $(CHECK_DIR) && $(CHECK_PYTHON) bist_netlist.py \
	  $(abspath $(CHECK_BIST_NETLIST)) --build $(abspath $(CHECK_BUILD))/bist_netlist --threads $(CHECK_THREADS) \
	  --two-runs-stuck $$(sed -n 's/^stuck //p' $(abspath $(BIST_RUNS_CASE))) \
	  --two-runs-stuck-in $$(sed -n 's/^run //p' $(abspath $(BIST_RUNS_CASE))),$(BIST_RUNS_CASE))

test-own-layout_bare:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,layout_bare,$(CHECK_MAKE) check-layout-figures \
	  CHECK_LAYOUT_ODB=$(CHECK_LAYOUT_FLOOR_ODB),tests/cases/check_layout_figures_bare.txt)

test-own-layout_pads:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,layout_pads,$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECK_DIR)/layout_figures.py $(CHECK_LAYOUT_ODB) --pads $(CHECK_PADS) \
	  --pads-override tests/cases/check_layout_figures_pads.csv,tests/cases/check_layout_figures_pads.csv)

.PHONY: test-own-top_layer

test-own-top_layer:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python $(CHECK_DIR)/top_layer.py \
	  $(CHECK_TOP_LAYER_ODB) --write-faulted $(CHECK_CASES)/top_layer_faulted.odb \
	  --fault-layer $$(sed -n 's/^layer //p' tests/cases/check_top_layer_topmetal1.txt)
	@$(call CHECK_EXPECT,top_layer,$(CHECK_MAKE) check-top-layer \
	  CHECK_TOP_LAYER_ODB=$(CHECK_CASES)/top_layer_faulted.odb,tests/cases/check_top_layer_topmetal1.txt)

test-own-current_density:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/current_density.py $(CHECK_CURRENT_DIR) --lef $(CHECK_TECH_LEF) \
	  --write-scaled $(CHECK_CASES)/current_scaled \
	  --factor $$(sed -n 's/^scale //p' tests/cases/check_current_density_scaled.txt)
	@$(call CHECK_EXPECT,current_density,$(CHECK_MAKE) check-current-density \
	  CHECK_CURRENT_DIR=$(CHECK_CASES)/current_scaled,tests/cases/check_current_density_scaled.txt)

.PHONY: test-own-current_density_unjudged

test-own-current_density_unjudged:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/current_density.py $(CHECK_CURRENT_DIR) --lef $(CHECK_TECH_LEF) \
	  --write-scaled $(CHECK_CASES)/current_unjudged --add tests/cases/check_current_density_unjudged.txt
	@$(call CHECK_EXPECT,current_density_unjudged,$(CHECK_MAKE) check-current-density \
	  CHECK_CURRENT_DIR=$(CHECK_CASES)/current_unjudged,tests/cases/check_current_density_unjudged.txt)

.PHONY: test-own-scan_ports

test-own-scan_ports:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python $(CHECK_DIR)/scan_ports.py \
	  $(CHECK_SCAN_PORTS_ODB) --write-faulted $(CHECK_CASES)/scan_ports_wired.odb \
	  --faults tests/cases/check_scan_ports_wired.txt
	@$(call CHECK_EXPECT,scan_ports,$(CHECK_MAKE) check-scan-ports \
	  CHECK_SCAN_PORTS_ODB=$(CHECK_CASES)/scan_ports_wired.odb \
	  CHECK_SCAN_PORTS_REPORT=$(CHECK_CASES)/scan_ports_wired.txt,tests/cases/check_scan_ports_wired.txt)

.PHONY: test-own-antenna_gds

ANTENNA_GDS_CASE = tests/cases/check_antenna_gds_metal2_diode.txt

test-own-antenna_gds:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/antenna_gds.py --write-case $(CHECK_CASES)/antenna_gds_case.gds
	@$(call CHECK_EXPECT,antenna_gds,$(CHECK_MAKE) check-antenna-gds CHECK_ANTENNA_GDS=$(CHECK_CASES)/antenna_gds_case.gds \
	  CHECK_ANTENNA_BUILD=$(CHECK_CASES)/antenna_gds,$(ANTENNA_GDS_CASE))

.PHONY: test-own-header_latency

HEADER_LATENCY_CASE = tests/cases/check_header_latency_noop.txt

test-own-header_latency:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,header_latency,$(CHECK_MAKE) check-header-latency CHECK_HEADER_PLANT=$(HEADER_LATENCY_CASE) \
	  CHECK_HEADER_BUILD=$(CHECK_CASES)/header_latency,$(HEADER_LATENCY_CASE))

.PHONY: test-own-clock_figures_targets test-own-hold_pairs

test-own-clock_figures_targets:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python $(CHECK_DIR)/database_fault.py \
	  $(CLOCK_FIGURES_ODB) tests/cases/check_clock_figures_targets.txt $(CHECK_CASES)/clock_figures_targets.odb
	@$(call CHECK_EXPECT,clock_figures_targets,$(CHECK_MAKE) clock-figures CLOCK_FIGURES_CORNERS=slow \
	  CLOCK_FIGURES_ODB=$(CHECK_CASES)/clock_figures_targets.odb \
	  CLOCK_FIGURES_BUILD=$(CHECK_CASES)/clock_figures_targets,tests/cases/check_clock_figures_targets.txt)

test-own-hold_pairs:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python $(CHECK_DIR)/database_fault.py \
	  $(HOLD_PAIRS_ODB) tests/cases/check_hold_pairs_cells.txt $(CHECK_CASES)/hold_pairs_cells.odb
	@$(call CHECK_EXPECT,hold_pairs,$(CHECK_MAKE) hold-pairs HOLD_PAIRS_ODB=$(CHECK_CASES)/hold_pairs_cells.odb \
	  HOLD_PAIRS_REPORT=$(CHECK_CASES)/hold_pairs_cells.txt,tests/cases/check_hold_pairs_cells.txt)
	@$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python $(CHECK_DIR)/database_fault.py \
	  $(HOLD_PAIRS_ODB) tests/cases/check_hold_pairs_eco.txt $(CHECK_CASES)/hold_pairs_eco.odb
	@$(call CHECK_EXPECT,hold_pairs_eco,$(CHECK_MAKE) hold-pairs HOLD_PAIRS_ODB=$(CHECK_CASES)/hold_pairs_eco.odb \
	  HOLD_PAIRS_REPORT=$(CHECK_CASES)/hold_pairs_eco.txt,tests/cases/check_hold_pairs_eco.txt)

.PHONY: test-own-clock_figures

test-own-clock_figures:
	@mkdir -p $(CHECK_CASES)
	@$(call CHECK_EXPECT,clock_figures,$(CHECK_MAKE) clock-figures CLOCK_FIGURES_CORNERS=slow \
	  CLOCK_FIGURES_ODB=$(CHECK_LAYOUT_BARE_ODB) CLOCK_FIGURES_BUILD=$(CHECK_CASES)/clock_figures,tests/cases/check_clock_figures_placed.txt)

# ============================================================================
# Cell area
# ============================================================================

# Standard-cell area of the clock tree buffers, hold cells and all cells
CELL_AREA_ODB ?= $(CHECK_RESULTS)/6_final.odb

.PHONY: cell-area

cell-area:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) -python flow/lib/cell_area.py $(CELL_AREA_ODB)

# ============================================================================
# Clock gating
# ============================================================================

# Gated share of the clk_core registers, enable duty and power of each gate
# group, from the activity and power of the sign-off's power check. Every gate
# is judged against its planned duty, which clock-gate-plan measures on the RTL.
CLOCK_GATING_SIGNOFF  ?= $(CHECK_SIGNOFF)
CLOCK_GATING_ACTIVITY ?= $(CLOCK_GATING_SIGNOFF)/activity/activity.tcl
CLOCK_GATING_POWER    ?= $(CLOCK_GATING_SIGNOFF)/power/instances.tsv
CLOCK_GATING_ODB      ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_GATING_PLAN     ?= signoff/clock_gates.csv
CLOCK_GATING_REPORT   ?= $(CHECK_BUILD)/clock_gating.rst
CLOCK_GATING_RUN      ?=

.PHONY: clock-gating clock-gate-plan test-own-clock_gating test-own-clock_gating_open

clock-gating:
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  -python flow/lib/clock_gating.py $(CLOCK_GATING_SIGNOFF) --activity $(CLOCK_GATING_ACTIVITY) \
	  --power $(CLOCK_GATING_POWER) --odb $(CLOCK_GATING_ODB) --plan $(CLOCK_GATING_PLAN) \
	  --out $(CLOCK_GATING_REPORT) $(if $(CLOCK_GATING_RUN),--run $(CLOCK_GATING_RUN))

# Renews the committed plan after a change of the RTL, the bench or the gates
clock-gate-plan:
	cd $(CHECK_DIR) && $(CHECK_PYTHON) clock_gate_plan.py --out $(abspath $(CLOCK_GATING_PLAN)) \
	  --build $(abspath $(CHECK_BUILD))/clock_gate_plan --threads $(CHECK_THREADS)

test-own-clock_gating:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) flow/lib/clock_gating.py $(CLOCK_GATING_SIGNOFF) --activity $(CLOCK_GATING_ACTIVITY) \
	  --write-case $(CHECK_CASES)/clock_gating_activity.tcl --case tests/cases/check_clock_gating_missing.txt
	@$(call CHECK_EXPECT,clock_gating,$(CHECK_MAKE) clock-gating \
	  CLOCK_GATING_ACTIVITY=$(CHECK_CASES)/clock_gating_activity.tcl \
	  CLOCK_GATING_REPORT=$(CHECK_CASES)/clock_gating.rst,tests/cases/check_clock_gating_missing.txt)

test-own-clock_gating_open:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) flow/lib/clock_gating.py $(CLOCK_GATING_SIGNOFF) --activity $(CLOCK_GATING_ACTIVITY) \
	  --write-case $(CHECK_CASES)/clock_gating_open_activity.tcl --case tests/cases/check_clock_gating_open.txt
	@$(call CHECK_EXPECT,clock_gating_open,$(CHECK_MAKE) clock-gating \
	  CLOCK_GATING_ACTIVITY=$(CHECK_CASES)/clock_gating_open_activity.tcl \
	  CLOCK_GATING_REPORT=$(CHECK_CASES)/clock_gating_open.rst,tests/cases/check_clock_gating_open.txt)

# The case must also name the planted file and signal.
test-own-rtl_lint:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/rtl_lint.py --rtl $(LINT_RTL) --plant $(LINT_CASE) --write-rtl $(CHECK_CASES)/rtl_lint/rtl
	@$(call CHECK_EXPECT,rtl_lint,$(CHECK_MAKE) lint LINT_RTL=$(CHECK_CASES)/rtl_lint/rtl \
	  LINT_BUILD=$(CHECK_CASES)/rtl_lint,$(LINT_CASE))
	@file=$$(sed -n 's/^file //p' $(LINT_CASE)); signal=$$(sed -n 's/^signal //p' $(LINT_CASE)); \
	if ! grep -q "^FAIL  MULTIDRIVEN \S*/$$file:[0-9]* $$signal," $(CHECK_CASES)/rtl_lint.log; then \
	  echo "FAIL  rtl_lint: no MULTIDRIVEN on $$signal in $$file (log $(CHECK_CASES)/rtl_lint.log)"; exit 1; \
	fi

test-own-rtl_lint_same_clock:
	@mkdir -p $(CHECK_CASES)
	@$(CHECK_PYTHON) $(CHECK_DIR)/rtl_lint.py --rtl $(LINT_RTL) --plant $(LINT_SAME_CASE) \
	  --write-rtl $(CHECK_CASES)/rtl_lint_same_clock/rtl
	@$(call CHECK_EXPECT,rtl_lint_same_clock,$(CHECK_MAKE) lint LINT_RTL=$(CHECK_CASES)/rtl_lint_same_clock/rtl \
	  LINT_BUILD=$(CHECK_CASES)/rtl_lint_same_clock,$(LINT_SAME_CASE))
	@signal=$$(sed -n 's/^signal //p' $(LINT_SAME_CASE)); \
	if ! grep -q "^FAIL  DRIVERS \S*\.$$signal:" $(CHECK_CASES)/rtl_lint_same_clock.log; then \
	  echo "FAIL  rtl_lint_same_clock: no DRIVERS on $$signal (log $(CHECK_CASES)/rtl_lint_same_clock.log)"; exit 1; \
	fi
