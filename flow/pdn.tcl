# ============================================================================
# pdn.tcl : rails, M8 and M9 mesh, rail and SRAM via stacks
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

set strap_width   1.6
set strap_spacing 1.0
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set rail_span     20.0
set pair_inset    1.0

# The rails stop at the SRAM columns' keep-outs, so the rows at an SRAM's mid
# height give the spans of rail that only their own stacks feed.
set column_centres {}
set macro_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[lsearch -real $column_centres $centre] < 0} {
    lappend column_centres $centre
  }
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $column_centres] != 2} {
  utl::error FLW 711 "Expected two SRAM columns, found [llength $column_centres]"
}

set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $macro_y && [$box yMax] > $macro_y} {
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

# Each span gets a pair of M9 straps 1 um inside either end, so no rail runs
# on past its last stack, and more pairs between at most the rail span apart.
# One more pair is centred over each SRAM column for its own stacks.
set pairs {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span from to
  set room  [expr {$to - $from - 2 * $pair_inset - $pair_width}]
  set count [expr {max(2, int(ceil($room / $rail_span)) + 1)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend pairs [expr {$from + $pair_inset + $index * $room / ($count - 1)}]
  }
}
foreach centre $column_centres {
  lappend pairs [expr {$centre - $pair_width / 2}]
}
set pairs [lsort -real $pairs]
utl::info FLW 712 "M9 pairs at [join [lmap x $pairs {format %.2f $x}]] um"

# M8 runs parallel to the rails, so each strap is narrow and centred between
# two rails, clear of the rail stacks' M8 and V8 on either side. pdngen
# centres a strap on its offset.
set m8_width  0.08
set m8_pitch  [expr {0.54 * round($rail_span / 0.54)}]
set m8_offset [expr {0.54 * round($m8_pitch / 2 / 0.54) + 0.135}]

# ============================================================================
# Core grid
# ============================================================================

# Cuts stand 0.114 um apart, because the kit's default arrays break the V6
# and V8 spacing rules. Each rail's stack is two cuts wide: stacks across the
# whole strap closed its column to M3 at every rail, and detailed routing
# then left about 4,000 M3 shorts to the supplies.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {0.54 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
# The pairs are not evenly spaced, so each is a stripe of its own, whose
# pitch goes unused.
foreach pair $pairs {
  set offset [expr {round(($pair + $strap_width / 2 - $core_x0) / 0.08) * 0.08}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $pair_width}] -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

# Four cuts keep a stack's M7 pad at 0.40 um, inside M7's limit of 0.64 um.
# Five would make its M5 pad 0.48 um, an even multiple of M5's minimum width,
# which M5.W.3 forbids.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
