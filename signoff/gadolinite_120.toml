# ============================================================================
# gadolinite_120.toml
# Sign-off configuration of the chip, 120 MHz grade
# ============================================================================

# Both grades judge the same build; they differ only in the clk_core period
# of func and bist, which comes from the grade's mode files and design file.
include = ["signoff/gadolinite_120.limits.toml", "signoff/chip.toml"]
design  = "design_120.json"

[vars]
results = "build/flow/results/ihp-sg13g2/gadolinite/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/gadolinite.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/gadolinite/func_120.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/gadolinite/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/gadolinite/bist_120.sdc"]
