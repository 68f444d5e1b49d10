# ============================================================================
# grt_pre.tcl : clock rule on the trunk, repair at global route
# ============================================================================

# The double-spacing rule stays on the main tree's trunk nets only, those
# that come from the clock pin and feed only clock buffers and gates. Leaf
# nets take the default rule: with the rule on them, global routing still had
# overflow after 30 extra passes. The trunks below the clock gates lose it
# as well: on pass-4's tree (80 % utilization) global routing dropped the rule
# from those trunks one net per ten extra passes for over an hour, while the
# same tree with no clock rule at all routed globally with 62 overflows after
# three passes.
set leaf_nets 0
set gated_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  if {![string match "*core_clk*" [$net getName]]} {
    $net setNonDefaultRule NULL
    incr gated_nets
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      $net setNonDefaultRule NULL
      incr leaf_nets
      break
    }
  }
}
utl::info FLW 751 "Clock rule taken off $leaf_nets leaf nets and $gated_nets nets below clock gates"

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Slew and capacitance are repaired once the nets have routes. Pass-3
# skipped this stage's repair and reached sign-off with 43 scan-enable pins at
# 334.7 ps against the 320 ps slew limit at SS. Slew is repaired to 10% under
# the limit, which covers the rise from global routes to extraction.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SLEW_MARGIN)             10
set ::env(CAP_MARGIN)              10

# The stock flow calls this procedure after the first incremental route.
# Setup is left to the tree stage, because a setup pass over all endpoints
# took 45 minutes at this size. Hold is left to the ECO stage, which repairs
# it on extracted parasitics at every corner. On pass-4's tree, hold repair
# here took hold from -23.7 to -4.0 ps in 170 steps and then added buffers
# for over 1,400 steps with no change in the worst or total slack, and it
# ran on past bounds of 2 passes and of 400 steps alike (run pass-4).
#
# Setup is repaired here once more, bounded as after the tree, on the global
# routes' parasitics: run closing-1 lost 52 ps of setup from the tree
# stage's placement estimate to this stage, and 10 ps more to extraction.
proc repair_timing_helper {args} {
  utl::info FLW 752 "Hold repair is left to the ECO stage"
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 5 -max_iterations 150 \
    -skip_last_gasp -verbose
}
