# ============================================================================
# cts_post.tcl : SRAM leaf drivers, repair on the built tree, clock NDR
# ============================================================================

# The stage's SDC lost the tree condition when it was written out, so the
# committed one is read again with the tree built.
set ::clock_tree_built 1
foreach sdc $::env(CCR_FLOW_SDCS) {
  read_sdc $sdc
}

# The tree builder balances the register tree against the clock-gate tree
# with delay buffers. Those at the top level are taken out before repair,
# because on pass-3's placement the repaired tree then had 34 ps more setup
# slack and 4 ps more hold slack with 2,149 fewer hold buffers.
set delay_buffers [get_cells -quiet delaybuf_*]
if {[llength $delay_buffers] > 0} {
  utl::info FLW 749 "Removing [llength $delay_buffers] delay buffers"
  remove_buffers {*}$delay_buffers
}

set block [ord::get_db_block]
set root  [$block findNet core_clk]

# ============================================================================
# SRAM leaf drivers
# ============================================================================

# A leaf buffer counts only if its path up to core_clk passes no clock gate,
# since the SRAMs are clocked without one.
proc ungated_buffer {inst root} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated_buffer $inst $root]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 741 "No ungated register leaf buffer found on core_clk"
}
utl::info FLW 742 "[llength $leaves] ungated register leaf buffers"

# Each SRAM clock pin gets a buffer of the nearest ungated leaf's type, fed
# from that leaf's input net and placed just outside the macro's pin edge.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest  ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest  $leaf
      set distance $d
    }
  }

  set box    [$macro getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clkbuf_$index]
  set net    [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  utl::info FLW 743 [format "%s/%s on %s beside %s, %.1f um away" $inst_name $pin_name \
    [$buffer getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# ============================================================================
# Repair on the built tree
# ============================================================================

estimate_parasitics -placement
# Setup repair takes the worst 5% of violating endpoints and at most 150
# steps: after the tree the clock gates' enables lose about 150 ps to the
# gates' early clock, which sizing cannot recover, and a full pass over some
# 3,400 endpoints would run for hours.
repair_design_helper
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 150 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Hold repair can end with endpoints still short (RSZ-0064). Pass-3's stopped
# at -21.2 ps on a scan input, which a second call on the legalized database
# repaired to +5.0 ps with 399 buffers.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Clock wires
# ============================================================================

# Double spacing on the clock layers, at the default width. M5 to M7 allow
# only the widths of their width tables, and a doubled width broke the
# rect-only rule wherever a clock wire met a via.
create_ndr -name clock_ndr -spacing {M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_ndr -all_clocks

# Repair buffers join no supply on their own
global_connect
