# ============================================================================
# Makefile
# Build, check and hand-off targets of gadolinite
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3

.PHONY: FORCE
FORCE:

# ============================================================================
# Physical flow: synthesis to detailed placement
# ============================================================================

# Each stage reruns when the content of its inputs changes. A stage's hash
# file is rewritten only when that content differs, and the next stage's
# hash takes in this one, so a change reaches every later stage.

FLOW_HOME      ?= /opt/orfs/flow
FLOW_BUILD     ?= build/flow
FLOW_CORES     ?= 8
FLOW_CONFIG    := flow/gadolinite/config.mk
FLOW_SDC       ?= flow/gadolinite/func_120.sdc
FLOW_RTL       ?= $(shell $(PYTHON) flow/lib/design_files.py .)

FLOW_STAMPS     = $(FLOW_BUILD)/stamps
FLOW_REPORTS    = $(FLOW_BUILD)/reports
FLOW_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/gadolinite/base
FLOW_LOGS       = $(FLOW_BUILD)/logs/ihp-sg13g2/gadolinite/base
FLOW_ORFS_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/gadolinite/base

FLOW_OPENROAD  := $(shell command -v openroad)
FLOW_YOSYS     := $(shell command -v yosys)
FLOW_TOOLS      = openroad=$(shell $(FLOW_OPENROAD) -version 2>/dev/null | tr -cs 'A-Za-z0-9.+' _) \
                  yosys=$(shell $(FLOW_YOSYS) -V 2>/dev/null | tr -cs 'A-Za-z0-9.+' _)

# Yosys's ABC hangs with a long TMPDIR.
FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(FLOW_OPENROAD) \
  YOSYS_EXE=$(FLOW_YOSYS) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" \
  GAD_SDC_FILE=$(abspath $(FLOW_SDC))

FLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_1024x*_c2_bm_bist_slow_1p08V_125C.lib)

# Stage inputs
FLOW_synth_INPUTS     = $(FLOW_TOOLS) $(FLOW_RTL) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc) \
                        $(FLOW_CONFIG) flow/lib/design_files.py flow/lib/mode.sdc
FLOW_floorplan_INPUTS = $(FLOW_STAMPS)/synth.hash \
                        flow/lib/util.tcl \
                        flow/gadolinite/tracks.tcl \
                        flow/gadolinite/floorplan.tcl \
                        flow/gadolinite/pads.tcl \
                        flow/gadolinite/pads.csv \
                        flow/gadolinite/scan_replace.tcl \
                        flow/gadolinite/macros.tcl \
                        flow/gadolinite/pdn.tcl
FLOW_global_INPUTS    = $(FLOW_STAMPS)/floorplan.hash \
                        flow/gadolinite/place_global.tcl \
                        flow/gadolinite/captures.tcl \
                        flow/gadolinite/spares.tcl \
                        flow/gadolinite/scan_stitch.tcl
FLOW_detailed_INPUTS  = $(FLOW_STAMPS)/global.hash \
                        flow/lib/strip.tcl \
                        flow/gadolinite/place.tcl \
                        flow/gadolinite/place_detail.tcl
FLOW_cts_INPUTS       = $(FLOW_STAMPS)/detailed.hash \
                        flow/gadolinite/config_route.mk \
                        flow/gadolinite/clock.tcl \
                        flow/gadolinite/clock_repair.tcl \
                        flow/gadolinite/scan_order.tcl \
                        flow/lib/clock_tree.tcl \
                        flow/gadolinite/readout_delay.tcl \
                        flow/lib/forwarded.tcl \
                        flow/lib/clock_fix.tcl \
                        flow/lib/clock_report.tcl \
                        flow/lib/hold_classes.tcl \
                        flow/lib/corner_rc.tcl
FLOW_grt_INPUTS       = $(FLOW_STAMPS)/cts.hash \
                        flow/gadolinite/route_global.tcl \
                        flow/gadolinite/route_repair.tcl \
                        flow/lib/strip_antenna.tcl \
                        flow/lib/macro_antenna.tcl \
                        flow/lib/pin_antenna.tcl
FLOW_route_INPUTS     = $(FLOW_STAMPS)/grt.hash \
                        flow/gadolinite/decap.tcl
FLOW_eco_INPUTS       = $(FLOW_STAMPS)/route.hash \
                        flow/gadolinite/eco.tcl \
                        flow/gadolinite/eco_extract.tcl \
                        flow/lib/pin_antenna.tcl \
                        flow/lib/strip.tcl
FLOW_antenna_INPUTS   = $(FLOW_STAMPS)/eco.hash \
                        flow/gadolinite/antenna_eco.tcl \
                        flow/lib/pin_antenna.tcl \
                        flow/lib/strip.tcl \
                        signoff/checks/antenna_gds.py
FLOW_final_INPUTS     = $(FLOW_STAMPS)/antenna.hash \
                        flow/lib/seal_ring.py \
                        flow/lib/density_fill.py

.PHONY: synth floorplan place-global place cts grt route eco antenna final flow-ci flow-check flow-images \
        flow-timing flow-clean check-floorplan test-check-floorplan clock-image

synth:        $(FLOW_STAMPS)/synth.done
floorplan:    $(FLOW_STAMPS)/floorplan.done
place-global: $(FLOW_STAMPS)/global.done
place:        $(FLOW_STAMPS)/detailed.done
	$(MAKE) --no-print-directory flow-timing flow-images FLOW_IMAGE_ODB=3_place.odb
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=3_place.odb FLOW_CHECK_STAGE=detailed
cts:          $(FLOW_STAMPS)/cts.done
	$(MAKE) --no-print-directory flow-timing FLOW_TIMING_ODB=4_cts.odb
grt:          $(FLOW_STAMPS)/grt.done
route:        $(FLOW_STAMPS)/route.done
eco:          $(FLOW_STAMPS)/eco.done
antenna:      $(FLOW_STAMPS)/antenna.done
final:        $(FLOW_STAMPS)/final.done
	$(MAKE) --no-print-directory flow-images FLOW_IMAGE_ODB=6_final.odb

# Continuous integration: through global placement, then the checks of
# constraints, macros and supplies, and a picture of the placement.
flow-ci: $(FLOW_STAMPS)/global.done
	$(MAKE) --no-print-directory flow-images FLOW_IMAGE_ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=3_3_place_gp.odb FLOW_CHECK_STAGE=global

$(FLOW_STAMPS)/%.hash: FORCE
	@$(PYTHON) flow/lib/stamp.py $@ $(FLOW_$*_INPUTS)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash
$(FLOW_STAMPS)/global.hash:    $(FLOW_STAMPS)/floorplan.hash
$(FLOW_STAMPS)/detailed.hash:  $(FLOW_STAMPS)/global.hash
$(FLOW_STAMPS)/cts.hash:       $(FLOW_STAMPS)/detailed.hash
$(FLOW_STAMPS)/grt.hash:       $(FLOW_STAMPS)/cts.hash
$(FLOW_STAMPS)/route.hash:     $(FLOW_STAMPS)/grt.hash
$(FLOW_STAMPS)/eco.hash:       $(FLOW_STAMPS)/route.hash
$(FLOW_STAMPS)/antenna.hash:   $(FLOW_STAMPS)/eco.hash
$(FLOW_STAMPS)/final.hash:     $(FLOW_STAMPS)/antenna.hash

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@test -f $(FLOW_SDC) || { echo "constraints $(FLOW_SDC) are missing"; exit 1; }
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_REPORTS)
	$(PYTHON) flow/lib/cell_count.py $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_LIBS) \
	  > $(FLOW_REPORTS)/1_cell_count.txt
	cat $(FLOW_REPORTS)/1_cell_count.txt
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global.done: $(FLOW_STAMPS)/global.hash $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/detailed.done: $(FLOW_STAMPS)/detailed.hash $(FLOW_STAMPS)/global.done
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW_ORFS) elapsed | grep -v '^No elapsed' | tee $(FLOW_REPORTS)/3_run_times.txt
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/detailed.done
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	cp $(FLOW_ORFS_REPORTS)/4_clock_arrival.rpt $(FLOW_REPORTS)/
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/grt.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_routed.odb
	touch $@

# The ECO stage times the routed database with extracted parasitics,
# mends the last hold, slew and antenna misses on it, and passes it on to
# the final stage. A round repairs on the extracted routes of the round
# before and estimates only its own new nets; the next round starts from
# their extraction. Trial t22c: one round left the head of chain 0 at
# -0.041 ns of hold at the fast corner, where it had read +0.020 ns on the
# estimate. Rounds stop when one finds nothing to mend.
FLOW_ECO_ROUNDS = 3
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_ORFS_REPORTS)/5_eco.rpt $(FLOW_RESULTS)/5_eco_*.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/gadolinite/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract \
	  GAD_ECO_ODB=5_routed.odb GAD_ECO_LABEL=routed
	db=5_routed; \
	for round in $$(seq 1 $(FLOW_ECO_ROUNDS)); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/gadolinite/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco_$$round \
	    GAD_ECO_ROUND=$$round GAD_ECO_IN=$$db GAD_ECO_OUT=5_eco_$$round || { \
	    echo "ECO FAILED, see $(FLOW_LOGS)/5_5_eco_$$round.log" | tee -a $(FLOW_ORFS_REPORTS)/5_eco.rpt; \
	    exit 1; }; \
	  if grep -q "^round $$round unchanged" $(FLOW_ORFS_REPORTS)/5_eco.rpt; then break; fi; \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/gadolinite/eco_extract.tcl) RUN_LOG_NAME_STEM=5_6_extract_$$round \
	    GAD_ECO_ODB=5_eco_$$round.odb GAD_ECO_LABEL=eco_$$round || exit 1; \
	  db=5_eco_$$round; \
	done; \
	cp $(FLOW_RESULTS)/$$db.odb $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_RESULTS)/$$db.odb $(FLOW_RESULTS)/5_route.odb
	cat $(FLOW_ORFS_REPORTS)/5_eco.rpt
	touch $@

# Antenna rounds on the GDS: the GDS of the routed database is judged by
# the GDS antenna check (make check-antenna-gds), and the standard cells
# that hold a gate over the ratio get diodes (antenna_eco.tcl). A round
# without a gate over the ratio ends the stage; the final stage's GDS is
# judged again by make check-own.
FLOW_ANTENNA_ROUNDS = 2
FLOW_ANTENNA_BUILD  = $(FLOW_BUILD)/antenna
$(FLOW_STAMPS)/antenna.done: $(FLOW_STAMPS)/antenna.hash $(FLOW_STAMPS)/eco.done
	test -f $(FLOW_RESULTS)/5_eco.odb || { echo "5_eco.odb is missing: run the eco stage again"; exit 1; }
	rm -rf $(FLOW_ANTENNA_BUILD) $(FLOW_RESULTS)/5_antenna_*.odb $(FLOW_ORFS_REPORTS)/5_antenna.rpt
	mkdir -p $(FLOW_ANTENNA_BUILD) $(FLOW_ORFS_REPORTS)
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/5_route.odb
	db=5_eco; \
	for round in $$(seq 1 $(FLOW_ANTENNA_ROUNDS)); do \
	  $(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds || exit 1; \
	  gates=$(abspath $(FLOW_ANTENNA_BUILD))/gates_$$round.txt; \
	  if $(PYTHON) signoff/checks/antenna_gds.py $(FLOW_RESULTS)/6_final.gds --build $(FLOW_ANTENNA_BUILD)/round_$$round \
	       --gates $$gates --threads 3 > $(FLOW_ANTENNA_BUILD)/check_$$round.log; then \
	    echo "round $$round: $$db passes the GDS antenna check" | tee -a $(FLOW_ORFS_REPORTS)/5_antenna.rpt; break; \
	  fi; \
	  grep '^FAIL' $(FLOW_ANTENNA_BUILD)/check_$$round.log | tee -a $(FLOW_ORFS_REPORTS)/5_antenna.rpt; \
	  test -s $$gates || { echo "GDS antenna check failed with no gate listed"; exit 1; }; \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/gadolinite/antenna_eco.tcl) RUN_LOG_NAME_STEM=5_7_antenna_$$round \
	    GAD_ECO_IN=$$db GAD_ECO_OUT=5_antenna_$$round GAD_ANTENNA_GATES=$$gates || exit 1; \
	  db=5_antenna_$$round; \
	  cp $(FLOW_RESULTS)/$$db.odb $(FLOW_RESULTS)/5_route.odb; \
	done
	cat $(FLOW_ORFS_REPORTS)/5_antenna.rpt
	touch $@

# The GDS from the database, then the seal ring and density fill, which
# exist only in the GDS.
FLOW_GDS = $(FLOW_RESULTS)/gadolinite.gds
FLOW_KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/antenna.done
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(FLOW_KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/lib/seal_ring.py \
	  -rd in_gds=$(FLOW_RESULTS)/6_final.gds -rd out_gds=$(FLOW_RESULTS)/6_sealed.gds -rd top_cell=gadolinite
	klayout -b -r flow/lib/density_fill.py -rd in_gds=$(FLOW_RESULTS)/6_sealed.gds \
	  -rd out_gds=$(FLOW_GDS) -rd top_cell=gadolinite -rd threads=3
	$(FLOW_ORFS) elapsed | grep -v '^No elapsed' | tee $(FLOW_REPORTS)/6_run_times.txt
	touch $@

FLOW_CHECK_ODB   ?= 3_place.odb
FLOW_CHECK_STAGE ?= detailed
flow-check:
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/lib/check_flow.tcl) \
	  RUN_LOG_NAME_STEM=check_$(basename $(FLOW_CHECK_ODB)) \
	  GAD_CHECK_ODB=$(FLOW_CHECK_ODB) GAD_CHECK_STAGE=$(FLOW_CHECK_STAGE) \

FLOW_TIMING_ODB ?= 3_place.odb
flow-timing:
	mkdir -p $(FLOW_REPORTS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/lib/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$(basename $(FLOW_TIMING_ODB)) GAD_TIMING_ODB=$(FLOW_TIMING_ODB) \
	  GAD_TIMING_REPORT=$(abspath $(FLOW_REPORTS))/$(basename $(FLOW_TIMING_ODB))_timing.rpt > /dev/null
	head -3 $(FLOW_REPORTS)/$(basename $(FLOW_TIMING_ODB))_timing.rpt

# Setup (slow corner) and hold (fast corner) of a final database at each
# speed grade, with the failing endpoints counted by group
# (flow/lib/timing_groups.py)
GRADE_TIMING_ODB   ?= $(FLOW_RESULTS)/6_final.odb
GRADE_TIMING_DIR   ?= $(FLOW_REPORTS)/grade_timing
GRADE_TIMING_TITLE ?= Setup by speed grade
GRADE_TIMING_MODES ?= func bist func_120 bist_120
GRADE_TIMING_SPEF  ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
GRADE_HOLD_SPEF    ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
GRADE_HOLD_TITLE   ?= Hold by speed grade
GRADE_KIT           = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GRADE_TIMING_LIBS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(GRADE_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
# The memories have no fast corner at -40 C, so the -55 C one stands in.
GRADE_HOLD_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(GRADE_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                      $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib

# One run a mode, side by side: libraries, parasitics, delay side, paths,
# output folder and title
define GRADE_RUN
mkdir -p $(6)
for mode in $(GRADE_TIMING_MODES); do \
  GAD_LIBS="$(1)" GAD_ODB=$(abspath $(GRADE_TIMING_ODB)) GAD_SPEF=$(abspath $(2)) \
    GAD_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl GAD_PATH_DELAY=$(3) GAD_PATH_COUNT=$(4) \
    GAD_SDC=$(abspath flow/gadolinite/$$mode.sdc) GAD_REPORT=$(abspath $(6))/$$mode \
    $(FLOW_OPENROAD) -no_init -no_splash -threads 2 -exit flow/lib/grade_timing.tcl \
    > $(6)/$$mode.log 2>&1 & \
done; \
status=0; for job in $$(jobs -p); do wait $$job || status=1; done; test $$status -eq 0
$(PYTHON) flow/lib/timing_groups.py --title "$(5)" --paths $(4) \
  $(foreach mode,$(GRADE_TIMING_MODES),$(mode)=$(6)/$(mode)) --out $(6)/groups.rst
head -12 $(6)/groups.rst
endef

.PHONY: grade-timing grade-hold
grade-timing:
	$(call GRADE_RUN,$(GRADE_TIMING_LIBS),$(GRADE_TIMING_SPEF),max,10,$(GRADE_TIMING_TITLE),$(GRADE_TIMING_DIR))

grade-hold:
	$(call GRADE_RUN,$(GRADE_HOLD_LIBS),$(GRADE_HOLD_SPEF),min,5,$(GRADE_HOLD_TITLE),$(GRADE_TIMING_DIR)/hold)

FLOW_IMAGE_ODB ?= 3_place.odb
flow-images:
	mkdir -p $(FLOW_REPORTS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/lib/layout_image.tcl) \
	  RUN_LOG_NAME_STEM=image_$(basename $(FLOW_IMAGE_ODB)) GAD_IMAGE_ODB=$(FLOW_IMAGE_ODB) \
	  GAD_IMAGE_BASE=$(abspath $(FLOW_REPORTS))/$(basename $(FLOW_IMAGE_ODB)) > /dev/null
	ls $(FLOW_REPORTS)/$(basename $(FLOW_IMAGE_ODB))_*.png

# The core clock tree's wires and buffers over the layout
CLOCK_IMAGE_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_IMAGE_PNG ?= $(FLOW_REPORTS)/clock_tree.png
clock-image:
	mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen GAD_IMAGE_ODB=$(abspath $(CLOCK_IMAGE_ODB)) GAD_IMAGE_DIR=$(abspath $(FLOW_REPORTS)) \
	  GAD_IMAGE_PNG=$(abspath $(CLOCK_IMAGE_PNG)) $(FLOW_OPENROAD) -no_init -no_splash -exit flow/lib/clock_image.tcl > /dev/null
	ls $(CLOCK_IMAGE_PNG)

# Floorplan and scan targets on the placed design
FLOW_FLOORPLAN_CHECK = $(FLOW_OPENROAD) -no_init -no_splash -exit -python signoff/check_floorplan.py \
  --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG) --pads flow/gadolinite/pads.csv

check-floorplan: $(FLOW_STAMPS)/detailed.done
	$(FLOW_FLOORPLAN_CHECK)

# Each case under tests/cases overrides one setting against a target and
# names the check that must then fail, where it passes without the case.
test-check-floorplan: $(FLOW_STAMPS)/detailed.done
	@$(FLOW_FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_floorplan.log 2>&1 || true
	@for case in tests/cases/floorplan_*.mk; do \
	  check=$$(sed -n 's/^# expect: *//p' $$case); \
	  log=$(FLOW_BUILD)/$$(basename $$case .mk).log; \
	  $(FLOW_FLOORPLAN_CHECK) --override $$case > $$log 2>&1 && status=0 || status=$$?; \
	  if ! grep -q "^PASS  $$check " $(FLOW_BUILD)/check_floorplan.log; then \
	    echo "FAIL  $$case: $$check does not pass without the case"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep -q "^FAIL  $$check " $$log; then \
	    echo "FAIL  $$case: $$check did not fail"; exit 1; \
	  else \
	    echo "PASS  $$case: $$(grep "^FAIL  $$check " $$log)"; \
	  fi; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)

# ============================================================================
# Sign-off and hand-off
# ============================================================================

# make signoff rebuilds the chip from its sources to the GDS, then runs the
# sign-off command and the project's own checks, and writes the hand-off
# views. Every step runs even when an earlier one fails.

SIGNOFF_CORES ?= 7
SIGNOFF_OUT    = build/signoff/gadolinite
SIGNOFF_OUT_120 = build/signoff/gadolinite_120
# A deciding run renews runs/signoff.csv with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS  ?=
HANDOFF        = build/handoff
SIGNOFF_STEPS  = signoff-run grade-timing grade-hold check-own clock-figures clock-figures-120 hold-pairs clock-gating cell-area pads-doc handoff test-own-checks

.PHONY: signoff signoff-run signoff-run-base signoff-run-120 clock-figures-120 handoff $(SIGNOFF_STEPS)

signoff: $(FLOW_STAMPS)/final.done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step FAIL"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both speed grades on the same build, side by side, each with its own
# folder; the step fails when either run fails.
signoff-run: $(FLOW_STAMPS)/final.done
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-base > $(FLOW_REPORTS)/signoff_base.log 2>&1 & base=$$!; \
	sleep 60; \
	$(MAKE) --no-print-directory signoff-run-120 > $(FLOW_REPORTS)/signoff_120.log 2>&1 & grade=$$!; \
	wait $$base || status=1; wait $$grade || status=1; \
	tail -n 40 $(FLOW_REPORTS)/signoff_base.log $(FLOW_REPORTS)/signoff_120.log; \
	exit $$status

signoff-run-base: $(FLOW_STAMPS)/final.done
	signoff run signoff/gadolinite.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-run-120: $(FLOW_STAMPS)/final.done
	signoff run signoff/gadolinite_120.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT_120) $(SIGNOFF_ARGS)

-include signoff/handoff.mk
-include signoff/checks.mk
include tests/merge/merge.mk

# ============================================================================
# Protocol models
# ============================================================================

# Murphi models in formal/, checked with rumur outside CI. A run passes only
# when its verifier finishes within MODEL_LIMIT seconds and reports no error.

MODEL_THREADS    ?= 4
MODEL_LIMIT      ?= 300
MODEL_RUMUR      ?= rumur
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CC          = cc -O2 -mcx16
MODEL_BANK        = build/bank/formal

.PHONY: model model-bank-pipeline model-bank-pipeline-reads model-bank-pipeline-plan model-clean

model: model-bank-pipeline model-bank-pipeline-reads model-bank-pipeline-plan

$(MODEL_BANK):
	mkdir -p $@

$(MODEL_BANK)/bank_pipeline.m: formal/bank_pipeline.m | $(MODEL_BANK)
	cp $< $@

# Second size of the bank model: two readout reads and no clear
$(MODEL_BANK)/bank_pipeline_reads.m: formal/bank_pipeline.m | $(MODEL_BANK)
	sed -e 's/^  READS: .*/  READS:        2;/' -e 's/^  CLEARS: .*/  CLEARS:       0;/' $< > $@

$(MODEL_BANK)/bank_pipeline_plan.m: formal/bank_pipeline_plan.m | $(MODEL_BANK)
	cp $< $@

# Symmetry reduction renames words in a trace, so the failing model runs without it.
$(MODEL_BANK)/bank_pipeline_plan.c: MODEL_RUMUR_FLAGS += --symmetry-reduction off

$(MODEL_BANK)/%.c: $(MODEL_BANK)/%.m
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "FAIL  $(MODEL_RUMUR) not found"; exit 1; }
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BANK)/%: $(MODEL_BANK)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

define MODEL_PASS
timeout $(MODEL_LIMIT) $< > $<.log 2>&1 || { tail -40 $<.log; echo "FAIL  $(notdir $<)"; exit 1; }
grep -q "No error found" $<.log
@echo "PASS  $(notdir $<): $$(grep -E 'states, .* rules fired' $<.log | tr -s ' \t' ' ')"
endef

model-bank-pipeline: $(MODEL_BANK)/bank_pipeline
	$(MODEL_PASS)

model-bank-pipeline-reads: $(MODEL_BANK)/bank_pipeline_reads
	$(MODEL_PASS)

# The original read-skip rule must fail, by merging a stale word.
model-bank-pipeline-plan: $(MODEL_BANK)/bank_pipeline_plan
	! timeout $(MODEL_LIMIT) $< > $<.log 2>&1
	grep -q "cell merged out of order" $<.log
	@echo "PASS  $(notdir $<): counterexample found as expected"

model-clean:
	rm -rf $(MODEL_BANK)

# Ingress protocol model. Each of the three variants must fail: a pause
# threshold one word higher, crossing pointers cleared together with the
# binary ones and read without the write end's running flag, and no flush of
# the framing state when only the video domain is reset.
MODEL_INGRESS = build/front/formal

.PHONY: model-ingress model-ingress-threshold model-ingress-pointer model-ingress-flush

model: model-ingress model-ingress-threshold model-ingress-pointer model-ingress-flush

$(MODEL_INGRESS):
	mkdir -p $@

$(MODEL_INGRESS)/ingress.m: formal/ingress.m | $(MODEL_INGRESS)
	cp $< $@

$(MODEL_INGRESS)/ingress_threshold.m: formal/ingress.m | $(MODEL_INGRESS)
	sed -e 's/^  THRESHOLD : 1;/  THRESHOLD : 2;/' $< > $@

$(MODEL_INGRESS)/ingress_pointer.m: formal/ingress.m | $(MODEL_INGRESS)
	sed -e 's/^  write_pointer := 0;$$/  write_pointer := 0; write_gray := 0;/' \
	    -e 's/ & write_alive_sync.stage2 & / \& /' $< > $@

$(MODEL_INGRESS)/ingress_flush.m: formal/ingress.m | $(MODEL_INGRESS)
	sed -e '/reaches the projection as a flush/{n;s/.*/  if core_reset.stage2 then flush_projection(); else fresh := true; undefine previous_sweep; end;/}' $< > $@

$(MODEL_INGRESS)/%.c: $(MODEL_INGRESS)/%.m
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "FAIL  $(MODEL_RUMUR) not found"; exit 1; }
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_INGRESS)/%: $(MODEL_INGRESS)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model-ingress: $(MODEL_INGRESS)/ingress
	$(MODEL_PASS)

model-ingress-threshold: $(MODEL_INGRESS)/ingress_threshold
	! timeout $(MODEL_LIMIT) $< > $<.log 2>&1
	grep -q "accepted word dropped" $<.log
	@echo "PASS  $(notdir $<): counterexample found as expected"

model-ingress-pointer: $(MODEL_INGRESS)/ingress_pointer
	! timeout $(MODEL_LIMIT) $< > $<.log 2>&1
	grep -q "word read that was never written since the last reset" $<.log
	@echo "PASS  $(notdir $<): counterexample found as expected"

model-ingress-flush: $(MODEL_INGRESS)/ingress_flush
	! timeout $(MODEL_LIMIT) $< > $<.log 2>&1
	grep -q "header words\|attributed to the wrong header\|data word lost inside a sweep\|data word after the last one of its sweep" $<.log
	@echo "PASS  $(notdir $<): counterexample found as expected"

model-clean-ingress:
	rm -rf $(MODEL_INGRESS)

# ============================================================================
# Continuous integration
# ============================================================================

# The sign-off command's source checks run beside the flow, which takes most
# of the time. Every step runs even when an earlier one fails, so that one
# landing shows every miss. The last line counts the steps.

CI_CORES         ?= 8
CI_SIGNOFF_CORES ?= 6
CI_PLACED         = $(FLOW_RESULTS)/3_place.odb
CI_FLOW_STEPS     = ci-lint ci-grades ci-antenna ci-merge ci-flow ci-floorplan ci-floorplan-test ci-early
CI_LOG            = build/ci

.PHONY: ci ci-signoff $(CI_FLOW_STEPS)

ci:
	@mkdir -p $(CI_LOG)
	@( $(MAKE) --no-print-directory ci-signoff > $(CI_LOG)/ci-signoff.log 2>&1; \
	   echo $$? > $(CI_LOG)/ci-signoff.status ) & \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step FAIL"; \
	  fi; \
	done; \
	wait; \
	echo "==== ci-signoff"; \
	cat $(CI_LOG)/ci-signoff.log; \
	if [ "$$(cat $(CI_LOG)/ci-signoff.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "==== ci-signoff PASS"; \
	else \
	  failed=$$((failed + 1)); echo "==== ci-signoff FAIL"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/gadolinite.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci
	signoff run signoff/gadolinite_120.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench \
	  --out build/signoff/ci_120

ci-lint:
	$(MAKE) --no-print-directory lint test-own-rtl_lint test-own-rtl_lint_same_clock

ci-grades:
	$(MAKE) --no-print-directory check-grades test-own-grades test-own-grades_bound

# The GDS antenna check on its failing case; the chip's GDS is judged by
# make signoff
ci-antenna:
	$(MAKE) --no-print-directory test-own-antenna_gds

ci-merge:
	$(MAKE) --no-print-directory check-merge test-check-merge

ci-flow:
	$(MAKE) --no-print-directory flow-ci FLOW_CORES=$(CI_CORES)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOW_CORES=$(CI_CORES)

ci-floorplan-test:
	$(MAKE) --no-print-directory test-check-floorplan FLOW_CORES=$(CI_CORES)

ci-early:
	test -f $(CI_PLACED)
	signoff run signoff/gadolinite.toml -j $(CI_CORES) --early $(CI_PLACED) --out build/signoff/early
