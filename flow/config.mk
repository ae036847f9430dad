# ============================================================================
# config.mk
# Flow settings for mtf_core on IHP SG13G2
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = mtf_core
export DESIGN_NICKNAME = mtf_core
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# RTL in the order of design.json: the package first, then every module
RTL_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(RTL_LIST)),)
RTL_LIST := rtl/mtf_pkg.sv $(filter-out rtl/mtf_pkg.sv,$(sort $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export SDC_FILE      = $(PROJECT_DIR)/constraints/mtf_core_func.sdc

# ----------------------------------------------------------------------------
# SRAM and corners
# ----------------------------------------------------------------------------

SRAM     = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Estimates use layer RC fitted to extraction, with sign-off's corner scaling
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export REMOVE_ABC_BUFFERS     = 1
export CLOCK_GATE_MIN_FLOPS   = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline for 52% on the routed base: 2.181 mm2 of cells after scan and
# ties (run 06), 20.2% growth to global route (run 05, with the tree's
# sg13g2_buf_16 taken at sg13g2_buf_8 area) and 0.638 mm2 of SRAM give
# 6.27 mm2. 6372 sites by 540 rows (3058.56 x 2041.20 um, 1.5:1) is within
# 0.5%, with a margin of 21 sites and 3 rows for the pins. The outline is
# fixed at RTL freeze.
export DIE_AREA  = 0 0 3078.72 2063.88
export CORE_AREA = 10.08 11.34 3068.64 2052.54

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 20 20

# The placement stage drops MACRO_PLACE_HALO, so the pin registers read the
# halo under a name of their own.
export SRAM_HALO = $(word 2,$(MACRO_PLACE_HALO))
export TAPCELL_TCL         = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/gate_split.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/supplies.tcl
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Repair keeps slew under 0.84 ns and load under 80% of the limits, so that
# nets which route longer than their estimate stay inside them.
export SLEW_MARGIN     = 30
export CAP_MARGIN      = 20
export MAX_WIRE_LENGTH = 800
export PRE_RESIZE_TCL  = $(FLOW_DIR)/repair_design.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. A buffer every 300 um of trunk gave 0.8 ns less insertion
# delay than every 100 um, for the same spread of arrivals.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300

# sg13g2_buf_16 as root and sink buffer gave 6,300 clock buffers of 45 um2.
# With sg13g2_buf_8 at most, a trial tree on run 05 left a third of the
# failing endpoints, for 0.3 ns more spread of arrivals.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Unit gates get a root buffer of their own, apart from the free tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_roots.tcl

# Timing repair moves to cts.tcl, after the SDC is read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# Run 08 read +0.072 ns of setup and +0.080 ns of hold at global route, and
# sign-off -0.178 ns (one store path of long, weakly driven nets) and -0.030
# ns (hit-buffer registers on a wide clock leaf), so repair after the tree
# keeps 0.20 ns of setup and 0.10 ns of hold in hand. Repair at global route
# has margins of its own (GRT_SETUP_SLACK_MARGIN and GRT_HOLD_SLACK_MARGIN,
# global_route_pre.tcl): on run 14's global routes the estimate with the
# fitted resistance (parasitics.tcl) read the store path at +0.075 ns where
# sign-off read -0.159 ns, and the worst hold path at -0.197 ns where
# sign-off read -0.261 ns. Run 16 kept 0.08 ns of hold there and sign-off
# read one fast-corner endpoint at -0.0055 ns.
export SETUP_SLACK_MARGIN     = 0.20
export HOLD_SLACK_MARGIN      = 0.10

# After the tree: clock nets whose registers span more than
# CLOCK_SPLIT_SPAN um, or lie that far from their driver, are split into
# leaf groups of at most CLOCK_LEAF_SPAN um with a buffer each
# (clock_leaves.tcl), near groups too where the net would otherwise keep
# more than CLOCK_LEAF_STAR um of driver-to-load wire; port registers are then brought within
# PORT_ARRIVAL_TARGET ns of the mean arrival of all registers of their
# clock where delay can do it (port_balance.tcl), 0.15 ns inside the
# specification's 0.5 ns.
export CLOCK_SPLIT_SPAN    = 450
export CLOCK_LEAF_SPAN     = 200
export CLOCK_LEAF_STAR     = 1000
export PORT_ARRIVAL_TARGET = 0.35

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Decap cells in the fill break Metal1 rules once routed, so fill uses the
# plain fillers only, and decap goes in before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Decap for a tenth of a cycle's supply charge (57 mA over 8.316 ns at
# typical) within 60 mV, before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_FF      = 790000

# Repair on the extracted routed database, ahead of fill. Its parasitics
# are sign-off's, so the hold margin only covers the rerouted nets. The
# stage reroutes the whole design (flow/routed_repair.tcl says why), so it
# is off unless ROUTED_REPAIR = 1, and the base relies on the estimates
# fitted to extraction.
ROUTED_REPAIR ?= 0
export PRE_FILLCELL_TCL    = $(if $(filter 1,$(ROUTED_REPAIR)),$(FLOW_DIR)/route_repair.tcl)
# Margins as the ECO's, for the same reroute: on run 11 hold moved by 0.05
# ns between the session's estimate and sign-off.
export ROUTED_SETUP_MARGIN = 0.10
export ROUTED_HOLD_MARGIN  = 0.08
# Run 34 read the scan inputs of the dispatch queue at no less than +0.10
# ns of hold after repair at global route and sign-off at -0.031 ns, so
# repair there keeps 0.15 ns.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/global_route_post.tcl
export GRT_SETUP_SLACK_MARGIN       = 0.20
export GRT_HOLD_SLACK_MARGIN        = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS = 1
