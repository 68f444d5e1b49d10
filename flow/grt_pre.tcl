# ============================================================================
# grt_pre.tcl : repair effort at global route
# ============================================================================

# Only the worst 5% of violating endpoints get setup repair here, as after
# the tree; the rest would take hours at this size.
set ::env(TNS_END_PERCENT) 5
