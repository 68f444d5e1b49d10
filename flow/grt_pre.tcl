# ============================================================================
# grt_pre.tcl : clock rule on the trunk, no repair at global route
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

# Timing repair at global route is left out: after the tree it took 45
# minutes at this size, and the first full pass has to reach the GDS within
# one session. Slew and capacitance are left to sign-off's electrical check.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
