# ============================================================================
# mtf_core.toml
# Sign-off configuration of the base revision
# ============================================================================

include = "signoff/mtf_core.limits.toml"
design  = "design.json"

[files]
synth = "build/mtf_core/base/results/1_synth.v"
odb   = "build/mtf_core/base/results/6_final.odb"
gds   = "build/mtf_core/base/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mtf_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtf_core_shift.sdc"]
