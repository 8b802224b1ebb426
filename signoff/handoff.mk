# ============================================================================
# handoff.mk
# Hand-off views of the chip and their readback
# ============================================================================

# make handoff writes the views of the final database into $(HANDOFF), none
# of them committed, and reads each back in the tool that takes it in. The
# results are summarized in readback.txt, one line per view, and the target
# fails when a view is missing or its readback fails.
#
# The folder contains these views:
#
#   gadolinite.gds            final layout with seal ring and density fill
#   gadolinite.lef            abstract of the chip
#   gadolinite.v              timing netlist, no supply pins
#   gadolinite_physical.v     every instance, with supply pins
#   lib/gadolinite_CORNER.lib timing model of each corner
#   spef/CORNER.spef          sign-off parasitics of each corner
#   sdc/MODE.sdc              constraints of each mode, sources inlined
#   pads.csv                  pad ring order
#
# The timing netlist is the one for timing, simulation and equivalence, and
# it matches the parasitics. It contains every instance with a Liberty
# model: logic, spare gates with their tie cells, antenna diodes, pad cells
# and memories. Fill, decap, pad fillers, corner cells and bond pads are
# left out. Antenna diodes stay in because the parasitics name them and
# they load their nets. Spare ties stay in because they hold the spare
# gates' inputs. The physical netlist adds the cells left out and the VDD,
# VSS, IOVDD and IOVSS connections, for LVS and for placing the chip.
#
# Each timing model is written in its own session with only that corner
# loaded, because with several corners loaded the fast model takes the slow
# corner's clock-to-output delays.

HANDOFF_CORES ?= 2
HANDOFF_WORK  ?= $(FLOW_BUILD)/handoff
HANDOFF_SPEF  ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_TOMLS  = signoff/gadolinite.toml signoff/gadolinite_120.toml

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Flow corner and sign-off corner name
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Both grades' modes: a mode of the 120 MHz grade whose files differ from
# the base grade's gets the suffix _120 (func_120, bist_120), and shift,
# which the grades share, is written once.
HANDOFF_MODES = $(shell $(PYTHON) -c 'import tomllib; \
  base, grade = (tomllib.load(open(name, "rb"))["mode"] for name in "$(HANDOFF_TOMLS)".split()); \
  files = {mode["name"]: mode["sdc"] for mode in base}; \
  modes = [(mode["name"], mode["sdc"]) for mode in base] + \
          [(mode["name"] + "_120", mode["sdc"]) for mode in grade if files.get(mode["name"]) != mode["sdc"]]; \
  print(" ".join(name + "=" + ",".join(sdc) for name, sdc in modes))')

# ----------------------------------------------------------------------------
# Kit views for the readback
# ----------------------------------------------------------------------------

HANDOFF_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAM  = $(HANDOFF_KIT)/sg13g2_sram
HANDOFF_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
                RM_IHPSG13_2P_1024x32_c2_bm_bist

HANDOFF_LIBS_slow_1p08V_125C = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ_1p20V_25C = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
# The memories have no fast corner at -40 C, so the -55 C one stands in, as in the flow.
HANDOFF_LIBS_fast_1p32V_m40C = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)

# The kit has no LEF of the bond pad, so the platform's is read.
HANDOFF_LEFS = $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(HANDOFF_KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM)/lef/$(sram).lef)

HANDOFF_READ = $(PYTHON) flow/lib/handoff_read.py $(HANDOFF) --work $(HANDOFF_WORK)/read \
  --threads $(HANDOFF_CORES) --lef $(HANDOFF_LEFS) \
  $(foreach pair,$(HANDOFF_CORNERS),--corner $(lastword $(subst :, ,$(pair))) \
    "$(HANDOFF_LIBS_$(lastword $(subst :, ,$(pair))))") \
  $(foreach mode,$(HANDOFF_MODES),--mode $(firstword $(subst =, ,$(mode))))

# ============================================================================
# Views
# ============================================================================

.PHONY: handoff handoff-read

handoff: $(FLOW_STAMPS)/final.done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF_WORK)

	# Layout and netlists
	cp $(FLOW_GDS) $(HANDOFF)/gadolinite.gds
	cp flow/gadolinite/pads.csv $(HANDOFF)/
	$(FLOW_ORFS) NUM_CORES=$(HANDOFF_CORES) run RUN_SCRIPT=$(abspath flow/lib/handoff_netlist.tcl) \
	  RUN_LOG_NAME_STEM=handoff_netlist GAD_HANDOFF=$(abspath $(HANDOFF)) > $(HANDOFF_WORK)/netlist.log

	# Abstract and timing models
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  rm -f $(FLOW_RESULTS)/gadolinite_$$corner.lib; \
	  $(FLOW_ORFS) NUM_CORES=$(HANDOFF_CORES) do-generate_abstract CORNERS=$$corner \
	    > $(HANDOFF_WORK)/abstract_$$corner.log; \
	  cp $(FLOW_RESULTS)/gadolinite_$$corner.lib $(HANDOFF)/lib/gadolinite_$$name.lib; \
	done
	cp $(FLOW_RESULTS)/gadolinite.lef $(HANDOFF)/

	# Parasitics of the sign-off run
	for pair in $(HANDOFF_CORNERS); do \
	  name=$${pair#*:}; \
	  test -f $(HANDOFF_SPEF)/$$name.spef || \
	    { echo "FAIL  $(HANDOFF_SPEF)/$$name.spef is missing: run the sign-off first"; exit 1; }; \
	  cp $(HANDOFF_SPEF)/$$name.spef $(HANDOFF)/spef/; \
	done

	# Constraints of each mode
	test -n "$(HANDOFF_MODES)"
	for mode in $(HANDOFF_MODES); do \
	  tclsh flow/lib/handoff_sdc.tcl $(HANDOFF)/sdc/$${mode%%=*}.sdc $${mode%%=*} $$(tr , ' ' <<< $${mode#*=}); \
	done

	$(MAKE) --no-print-directory handoff-read

handoff-read:
	$(HANDOFF_READ)

# ============================================================================
# Failing case
# ============================================================================

# A copy of the views with four faults: an unmatched port in the func
# constraints, a renamed net in the slow parasitics, the slow model in
# place of the fast one and no abstract. The readback must fail each.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_VIEWS = sdc/func.sdc spef/slow_1p08V_125C.spef lib/gadolinite_fast_1p32V_m40C.lib \
                    gadolinite.lef

.PHONY: test-handoff-read

test-handoff-read:
	@test -f $(HANDOFF)/readback.txt || { echo "FAIL  $(HANDOFF) has no readback, run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/lib $(HANDOFF_BAD)/sdc $(HANDOFF_BAD)/spef
	@for view in $$(cd $(HANDOFF) && find . -type f ! -name readback.txt); do \
	  ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/$$view; \
	done
	@rm $(HANDOFF_BAD)/sdc/func.sdc $(HANDOFF_BAD)/spef/slow_1p08V_125C.spef \
	  $(HANDOFF_BAD)/lib/gadolinite_fast_1p32V_m40C.lib $(HANDOFF_BAD)/gadolinite.lef
	@{ cat $(HANDOFF)/sdc/func.sdc; echo 'set_false_path -from [get_ports no_such_port_i]'; } \
	  > $(HANDOFF_BAD)/sdc/func.sdc
	@sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(HANDOFF)/spef/slow_1p08V_125C.spef \
	  > $(HANDOFF_BAD)/spef/slow_1p08V_125C.spef
	@cp $(HANDOFF)/lib/gadolinite_slow_1p08V_125C.lib $(HANDOFF_BAD)/lib/gadolinite_fast_1p32V_m40C.lib
	@$(MAKE) --no-print-directory handoff-read HANDOFF=$(HANDOFF_BAD) HANDOFF_WORK=$(HANDOFF_WORK)/bad_read \
	  > $(HANDOFF_WORK)/bad_read.log 2>&1 && { echo "FAIL  readback passed the faulty views"; exit 1; } || true
	@for view in $(HANDOFF_BAD_VIEWS); do \
	  line=$$(grep "^$$view " $(HANDOFF_BAD)/readback.txt) || { echo "FAIL  no readback of $$view"; exit 1; }; \
	  [[ $$line == *FAIL ]] || { echo "FAIL  $$view did not fail: $$line"; exit 1; }; \
	  echo "PASS  $$line"; \
	done
