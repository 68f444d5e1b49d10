# ============================================================================
# ccr_flow.sdc : flow-only exceptions, read after ccr_func.sdc
# ============================================================================

# ============================================================================
# scan_en
# ============================================================================

# The flow times functional and shift paths in one session. scan_en is held
# constant in func and changes only with the 10,000 ps shift clock, so its
# paths get the shift period for setup and keep the same-edge hold check.
# Sign-off reads no copy of this: it times scan_en in shift at 10,000 ps.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
