# ============================================================================
# outline.tcl : die and core from the synthesized area
# ============================================================================

# Prints the DIE_AREA and CORE_AREA that flow/config.mk freezes: the core
# holds the synthesized cells and SRAMs at the starting utilization, the die
# is 1.3 times as tall as it is wide, and the margins are whole sites and rows.
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set ratio       $::env(OUTLINE_RATIO)
set site_w      0.054
set row_h       0.27
set margin_x    [expr {38 * $site_w}]
set margin_y    [expr {8 * $row_h}]

# (w - 2 mx) (ratio w - 2 my) = area / utilization, solved for the die width w
set a [expr {$ratio}]
set b [expr {-2.0 * ($margin_y + $ratio * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $area / $utilization}]
set die_w [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

set core_w [expr {round(($die_w - 2 * $margin_x) / $site_w) * $site_w}]
set core_h [expr {round(($ratio * $die_w - 2 * $margin_y) / $row_h) * $row_h}]
set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]

puts [format "cell and macro area   %.1f um2" $area]
puts [format "core                  %.3f x %.3f um, utilization %.2f%%" $core_w $core_h \
  [expr {100 * $area / $core_w / $core_h}]]
puts [format "die                   %.3f x %.3f um, ratio %.3f, area %.1f um2" $die_w $die_h \
  [expr {$die_h / $die_w}] [expr {$die_w * $die_h}]]
puts [format "DIE_AREA  = 0 0 %.3f %.3f" $die_w $die_h]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
