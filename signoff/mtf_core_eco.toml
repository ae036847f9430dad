# ============================================================================
# mtf_core_eco.toml
# Sign-off configuration of the ECO revision
# ============================================================================

include = "signoff/mtf_core.limits.toml"
design  = "design.json"

# The decks read 6.35 mm2 of die with about 220,000 cells and fill; the
# kit's DRC did not finish inside the stock time-out on runs 05 and 06.
patience = 6

# The kit's extra rules run on one core and take most of the deck's time
# (run 06: 8.1 hours with them, no marker). A release of over 10,000 cells
# leaves them out, and every run here does the same; the setting is printed
# on every run.
[decks]
extra_rules = false

# The flow's work folder; -D work=... judges another run's
[vars]
work = "build/mtf_core"

# The ECO netlist is proved against the base's final netlist, which already
# holds the scan chains.
[files]
synth = "$work/results/ihp-sg13g2/mtf_core/base/6_final.v"
odb   = "$work/results/ihp-sg13g2/mtf_core/eco/6_final.odb"
gds   = "$work/results/ihp-sg13g2/mtf_core/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Frozen against the routed base
# ----------------------------------------------------------------------------

[frozen]
start  = "$work/results/ihp-sg13g2/mtf_core/base/6_final.odb"
keep   = ["logic", "clock_tree", "pins", "pin_order", "ports", "outline"]
reason = "the ECO may resize cells, add buffers and move the new and resized cells; function, clock tree, macros and pins are those of the base"

# Budgets from the base's instances, run 40 (specification, ECO revision)
[[goal]]
figure = "cells_added"
max    = 5993

[[goal]]
figure = "cells_moved"
max    = 4495

# ----------------------------------------------------------------------------
# Modes, from the ECO patch of the base's SDC
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$work/eco/mtf_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$work/eco/mtf_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Hold uncertainty of the ECO revision
# ----------------------------------------------------------------------------

# The maximum transition of 0.8 ns cannot be stated here, because the locked
# 1.2 ns stands for the whole design. It is set in the ECO's SDC, which the
# electrical check reads.
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "shift"]
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func", "shift"]
uncertainty_ns = [0.06, 0.6]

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

# ----------------------------------------------------------------------------
# Scan, inserted by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold  = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops, chains and their ports are inserted by the base flow after synthesis and stand in the base netlist that equiv reads; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge"]
reason = "register access handshake: level request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
reason = "asynchronous assertion, release through a two-stage synchronizer in the APB domain"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
reason = "sampled by a two-stage synchronizer without clear, so the core reset is asserted and released just after a clk_core edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage"]
reason = "the core reset as the core sees it, through a two-flop synchronizer without reset into the APB domain (core_running)"

[[crossing]]
scheme = "qualified"
from   = ["request_address", "request_write", "request_data"]
reason = "held in APB registers that change only at a launch, read by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["response_data", "response_error"]
reason = "held in core registers while the acknowledge stands, read by the APB side after the synchronized acknowledge"
