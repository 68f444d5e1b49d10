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

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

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

export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 1.3
export CORE_MARGIN        = 2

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
