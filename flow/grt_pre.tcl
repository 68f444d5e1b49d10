# ============================================================================
# grt_pre.tcl : repair effort at global route
# ============================================================================

# Setup repair at global route is bounded as after the tree (worst 5% of
# violating endpoints, at most 100 steps), and hold is repaired in full.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 100 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
