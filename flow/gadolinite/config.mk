# ============================================================================
# config.mk
# Flow settings for gadolinite, arranged by stage
# ============================================================================

export DESIGN_NAME      = gadolinite
export PLATFORM         = ihp-sg13g2

GAD_ROOT               := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GAD_BLOCK_DIR    = $(GAD_ROOT)/flow/gadolinite
export GAD_LIB_DIR      = $(GAD_ROOT)/flow/lib

# ============================================================================
# Libraries and macros
# ============================================================================

export PDK_ROOT        ?= /opt/pdk
GAD_SRAM_DIR            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GAD_SRAMS               = RM_IHPSG13_1P_1024x64_c2_bm_bist \
                          RM_IHPSG13_1P_1024x32_c2_bm_bist \
                          RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS  = $(foreach m,$(GAD_SRAMS),$(GAD_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(GAD_SRAMS),$(GAD_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(GAD_SRAMS),$(GAD_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(GAD_SRAMS),$(GAD_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(GAD_SRAMS),$(GAD_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The platform adds the pad ring views (sg13g2_io, bondpad_70x70) to these
# lists because FOOTPRINT_TCL is set.
export CORNERS          = slow fast

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES        = $(SLOW_LIB_FILES)

# The platform list bars sg13g2_slgcp_1, which the RTL instantiates for its
# clock gates. ABC would use input pads as buffers, so they are barred too.
override export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ============================================================================
# Synthesis
# ============================================================================

GAD_RTL_FILES          ?= $(shell python3 $(GAD_ROOT)/flow/lib/design_files.py $(GAD_ROOT))
export VERILOG_FILES   ?= $(GAD_RTL_FILES)
# The flow is closed against the 120 MHz grade; the base grade is signed off
# on the same layout with about 1.2 ns more setup margin.
export GAD_SDC_FILE    ?= $(GAD_BLOCK_DIR)/func_120.sdc
export SDC_FILE         = $(GAD_LIB_DIR)/mode.sdc

export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_MEMORY_MAX_BITS = 4096

# Output pads drive their ports through a wrapper port. A pass-through
# buffer there would sit between pad cell and pin.
export SYNTH_INSBUF         = 0

# ============================================================================
# Floorplan
# ============================================================================

# Core sizing: standard-cell area without fill, decap and spares, plus the
# macro area, over the core area. The cell area includes the clock tree and
# repair: at queue depth 8 it grew from 905,000 um2 placed to 1,053,000 um2
# after the tree and hold repair (run r3), and the ECO adds a little more.
export GAD_UTILIZATION      = 53
export GAD_CELL_AREA_UM2    = 1060000

# Each side from core edge to die edge: core ring 16.5, pad cell 180,
# bond pad 70, seal ring offset 70.
export GAD_CORE_TO_DIE_UM   = 336.5

export PRE_FLOORPLAN_TCL    = $(GAD_BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(GAD_BLOCK_DIR)/pads.tcl
export GAD_PAD_LIST         = $(GAD_BLOCK_DIR)/pads.csv
export POST_FLOORPLAN_TCL   = $(GAD_BLOCK_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL  = $(GAD_BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 40 40
export GAD_CORRIDOR_MIN_UM  = 400
export GAD_SOUTH_STRIP_UM   = 200
export GAD_CLOCK_GAP_UM     = 60

export PDN_TCL              = $(GAD_BLOCK_DIR)/pdn.tcl

export MAKE_TRACKS          = $(GAD_BLOCK_DIR)/tracks.tcl

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY        = 0.62
export DONT_BUFFER_PORTS    = 1

# Timing-driven global placement is left off: on this platform the flow
# runs with scan flops only without it.
export GPL_TIMING_DRIVEN    = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GAD_BLOCK_DIR)/place_global.tcl
# The global placement step has no MACRO_PLACE_HALO, so the offset beyond
# the 40 um halo is given on its own.
export GAD_CAPTURE_MACROS   = u_age_plane.u_sram.u_macro
export GAD_CAPTURE_OFFSET_UM = 44
export GAD_SCAN_CHAINS      = 4
export GAD_SPARE_PITCH_UM   = 150
export POST_RESIZE_TCL      = $(GAD_BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(GAD_BLOCK_DIR)/place_detail.tcl

# ============================================================================
# Timing repair
# ============================================================================

# One pair of margins serves every repair_timing call of the flow: after
# the floorplan, in placement and after the tree. Placement parasitics read
# the bank merge paths about 0.4 ns better than sign-off's extraction (r6:
# -0.43 ns at the slow corner where the flow read none), so setup is
# repaired to 0.3 ns. Hold keeps the platform's 0.05 ns: at 0.12 ns the
# repair after the tree put 1,048 delay cells on 2,901 endpoints, many on
# the bank merge registers' data pins, and took setup from +0.05 to
# -1.17 ns (r7); 0.05 ns left -0.005 ns on two scan pins at sign-off (r6).
export SETUP_SLACK_MARGIN   = 0.3
export HOLD_SLACK_MARGIN    = 0.05
export TNS_END_PERCENT      = 100

# Clock tree, routing and finishing are set in a file of their own, so that
# a change there reruns only the stages from the clock tree on.
include $(GAD_BLOCK_DIR)/config_route.mk
