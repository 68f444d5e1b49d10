# ============================================================================
# config.mk : ORFS gcd on ASAP7 for the ECO stage trial
# ============================================================================

TRIAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM          = asap7
export DESIGN_NAME       = gcd
export DESIGN_NICKNAME   = gcd_eco
export VERILOG_FILES     = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE          = $(TRIAL_DIR)/gcd_func.sdc

export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 0.5
export PLACE_DENSITY     = 0.35

export ASAP7_USE_VT      = LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)

export NUM_CORES         = 4
export OR_SEED           = 1
export SKIP_LAST_GASP    = 1

# Hold is left to the ECO stage: a margin of -100 ps stops the flow's hold
# repair before it starts.
export HOLD_SLACK_MARGIN = -100

# ECO stage, in the functional mode and a test mode that holds outputs
# longer and limits slew more tightly (gcd_test.sdc)
export ECO_MODES            = func test
export ECO_FUNC_SDCS        = $(TRIAL_DIR)/gcd_func.sdc
export ECO_TEST_SDCS        = $(TRIAL_DIR)/gcd_test.sdc
export ECO_HOLD_MARGIN      = 5
export ECO_SETUP_MARGIN     = 0
export ECO_SLEW_MARGIN      = 10
export ECO_CAP_MARGIN       = 10
export ECO_SETUP_ITERATIONS = 20
export ECO_SETUP_TNS        = 100
export ECO_DELAY_CELL       = BUFx2_ASAP7_75t_L
export ECO_DELAY_ROUNDS     = 4
