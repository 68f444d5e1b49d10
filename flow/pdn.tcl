# ============================================================================
# pdn.tcl : rails, M8 and M9 mesh, SRAM via stacks
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set strap_width   1.6
set strap_spacing 1.0
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set pitch_limit   30.0

# One VDD and VSS pair of M9 straps is centred over each SRAM column, and the
# pitch divides the distance between the columns, so the straps over the
# logic stay within the limit.
set column_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[lsearch -real $column_centres $centre] < 0} {
    lappend column_centres $centre
  }
}
set column_centres [lsort -real $column_centres]
if {[llength $column_centres] != 2} {
  utl::error FLW 711 "Expected two SRAM columns, found [llength $column_centres]"
}

lassign $column_centres west_centre east_centre
set spans     [expr {max(2, int(ceil(($east_centre - $west_centre) / $pitch_limit)))}]
set m9_pitch  [expr {($east_centre - $west_centre) / $spans}]
set m9_pitch  [expr {round($m9_pitch / 0.08) * 0.08}]
set m9_offset [expr {fmod($west_centre - $pair_width / 2 - [$core xMin] / double($dbu), $m9_pitch)}]
set m9_offset [expr {round($m9_offset / 0.08) * 0.08}]

# M8 runs parallel to the rails, and a strap over a rail cuts the stacks from
# the rails near it to M9. So each M8 strap is narrow and lies midway between
# two rails, and the pitch is a whole number of row pairs. The block is fed
# from its M9 straps, so M8 carries little current.
set m8_width    0.08
set m8_spacing  [expr {2 * 0.27 - $m8_width}]
set m8_pitch    [expr {0.54 * max(2, round($m9_pitch / 0.54))}]
set m8_offset   [expr {0.54 * round($m8_pitch / 2 / 0.54) + 0.135 - $m8_width / 2}]

utl::info FLW 712 [format "M9 pairs at pitch %.2f um from offset %.2f um" $m9_pitch $m9_offset]

# ============================================================================
# Core grid
# ============================================================================

# Cuts from the rails to M9 stand at least 0.114 um apart, because the kit's
# default arrays break the V6 and V8 spacing rules. Each rail's stack is two
# cuts wide: stacks across the whole strap closed its column to M3 at every
# rail, and detailed routing then left about 4,000 M3 shorts to the supplies.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114
