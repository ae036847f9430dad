# ============================================================================
# mtf_core.toml
# Sign-off configuration of the base revision
# ============================================================================

include = "signoff/mtf_core.limits.toml"
design  = "design.json"

[files]
synth = "build/mtf_core/results/ihp-sg13g2/mtf_core/base/1_2_yosys.v"
odb   = "build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb"
gds   = "build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtf_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtf_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the locked limits leave open
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "hit*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "bx_sync"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "trk_*"
modes     = ["shift"]
output_ns = [0.0, 3.7]
