# ============================================================================
# utilization.tcl : cells and macros over the core, in percent
# ============================================================================

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Fill and decap are left out and taps counted, as in the sign-off figure. A
# cell that is unplaced or centred outside the core makes the figure
# meaningless. Global placement may leave cells overhanging the core edge.
set cells 0.0
set macros 0.0
set astray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![$inst isPlaced] || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    lappend astray [$inst getName]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0} {
  puts "utilization: FAIL, the core has no area"
  exit 1
}

puts [format "core       %10.1f um2" $core_um2]
puts [format "cells      %10.1f um2" $cells]
puts [format "macros     %10.1f um2" $macros]
puts [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros) / $core_um2}]]
if {[llength $astray] > 0} {
  puts "utilization: FAIL, [llength $astray] instance(s) unplaced or off the core: [lrange $astray 0 4]"
  exit 1
}
