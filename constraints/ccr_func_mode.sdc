# ============================================================================
# ccr_func_mode.sdc : functional mode case analysis
# ============================================================================

# Scan shift is off in this mode: the scan muxes select functional data and
# the clock gates' test enables are low.
set_case_analysis 0 [get_ports scan_en]
