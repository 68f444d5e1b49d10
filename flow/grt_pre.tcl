# ============================================================================
# grt_pre.tcl : clock rule on the trunk, repair at global route
# ============================================================================

# The double-width rule stays on clock nets that feed only clock buffers and
# gates. Leaf nets, which reach 18,955 flop and 16 SRAM pins from M5 to M7,
# take the default rule: with the rule on them, global routing still had
# overflow after 30 extra passes and began dropping the rule from trunk nets.
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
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
utl::info FLW 751 "Clock rule taken off $leaf_nets leaf nets"

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Slew, capacitance and hold are repaired once the nets have routes. Pass-3
# skipped this stage's repair and reached sign-off with 43 scan-enable pins at
# 334.7 ps against the 320 ps slew limit at SS and with hold 20.8 ps short at
# FF. Slew is repaired to 10% under the limit, which covers the rise from
# global routes to extraction.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SLEW_MARGIN)             10
set ::env(CAP_MARGIN)              10

# The stock flow calls this procedure after the first incremental route.
# Setup is left to the tree stage, because a setup pass over all endpoints
# took 45 minutes at this size.
proc repair_timing_helper {args} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
