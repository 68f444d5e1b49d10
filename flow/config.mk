# ============================================================================
# config.mk : ccr implementation settings for ORFS on ASAP7
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# ============================================================================
# Design and kit
# ============================================================================

export DESIGN_NAME      = ccr
export DESIGN_NICKNAME  = ccr
export PLATFORM         = asap7

export VERILOG_FILES    = $(PROJECT_DIR)/rtl/ccr_pkg.sv \
                          $(filter-out %/ccr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE         = $(PROJECT_DIR)/constraints/ccr_func.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LVT is the base threshold, which also gives the flops and clock buffers.
# RVT is loaded only for the clock gate that the RTL instantiates.
export ASAP7_USE_VT     = LVT SLVT RVT
export CORNER           = WC

# The platform assigns DONT_USE_CELLS outright, so only an override adds to
# it. DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                                 *_ASAP7_75t_R

# Repeatable runs
export NUM_CORES        = 8
export OR_SEED          = 1

# The stock per-stage metrics take over ten minutes a stage at this size; the
# project's own reports and sign-off give the figures instead.
export SKIP_REPORT_METRICS = 1

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# Setup is repaired at the slow corner and hold at the fast one. The SRAM has
# a typical view only, which both corners load.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Units stay as modules, so the netlist names each cell's unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders are left to ABC rather than mapped onto the kit's slow full adders.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ============================================================================
# Floorplan
# ============================================================================

# Frozen outline, from 'make outline' on the frozen RTL's synthesis: 53%
# starting utilization, north-south 1.3 times east-west.
export DIE_AREA           = 0 0 175.446 228.150
export CORE_AREA          = 2.052 2.160 173.394 225.990

export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_stacks.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M5

export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_insert.tcl)

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY_LB_ADDON = 0.2
export TNS_END_PERCENT        = 100

export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL                  = $(FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The tree's own repair is skipped: cts_post.tcl repairs once the SRAMs are on
# the tree and the port budgets follow it. The flow leaves the committed SDC's
# paths under a name of its own, since SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CCR_FLOW_SDCS          = $(PROJECT_DIR)/constraints/ccr_func.sdc \
                                $(PROJECT_DIR)/constraints/ccr_flow.sdc

# The tree is built without rules, because repair after it fails on NDR
# nets (ODB-0445); cts_post.tcl assigns the clock rule once repair is done.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -apply_ndr none

# Hold keeps 5 ps after the tree and again at global route, where the
# estimate is closer to extraction. Ten ps after the tree took 5,938 more
# buffers on pass-3's tree, whose median endpoint lost nothing from there to
# sign-off.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Setup margins of the bounded setup repairs after the tree and at global
# route: what run closing-1 lost from each stage's estimate to extraction
# at SS (62.7 ps after the tree, 10.3 ps after global route).
export CTS_SETUP_MARGIN       = 60
export GRT_SETUP_MARGIN       = 10

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/grt_pre.tcl

# Global routing may end with a few overflowing gcells, which detailed routing
# resolves: on the frozen RTL 30 extra passes left 7 (5 on M6) out of 5.5
# million tracks, and the stock flow then stops.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# A routable database converges well inside 30 passes; past that the router
# only trades violations while the session's time runs out.
export DETAILED_ROUTE_END_ITERATION = 30

# ============================================================================
# ECO
# ============================================================================

# The routed database is repaired in sign-off's two modes at SS, TT and FF,
# on parasitics extracted from it (flow/eco.tcl).
export ECO_MODES            = func shift
export ECO_FUNC_SDCS        = $(PROJECT_DIR)/constraints/ccr_func.sdc \
                              $(PROJECT_DIR)/constraints/ccr_func_mode.sdc
export ECO_SHIFT_SDCS       = $(PROJECT_DIR)/constraints/ccr_shift.sdc

# Hold keeps 5 ps at every corner, as in the flow's own repairs. Slew and
# capacitance keep 10% as at global route: a repaired net is judged on its
# placement estimate until it is routed again.
export ECO_HOLD_MARGIN      = 5
export ECO_SETUP_MARGIN     = 0
export ECO_SLEW_MARGIN      = 10
export ECO_CAP_MARGIN       = 10

# Setup takes threshold swaps only, at most 150 as after the tree. A hold
# endpoint that repair leaves short gets up to four delay cells.
export ECO_SETUP_ITERATIONS = 150

# Share of the violating setup endpoints that the swaps work on. At 5 % in
# closing-2, 393 swaps on the worst 13 of 272 endpoints left four endpoints
# and -5.5 ps in the ECO session's timing (from -32.9 ps) and stopped with
# RSZ-0062. The worst left, an egress pull register, read -5.5 ps before the
# ECO and was outside the 13. At 100 % the same database took 57 swaps to
# the same -5.5 ps on the same four endpoints, so the swaps work on every
# violating endpoint, which changes fewer cells.
export ECO_SETUP_TNS        = 100
export ECO_DELAY_CELL       = BUFx2_ASAP7_75t_L
export ECO_DELAY_ROUNDS     = 4

# ============================================================================
# Finishing
# ============================================================================

# The register file ships no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY        = fakeregfile.*
