# ============================================================================
# floorplan_halo_row.tcl : a row laid inside a macro's halo
# ============================================================================
# expects: ^keep-outs .*FAIL$

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site [$row getSite]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {[$box xMax] + $dbu / 2}]
    set x [expr {$x - $x % [$site getWidth]}]
    set y [expr {[$box yMin] + 4 * [$site getHeight]}]
    set y [expr {$y - ($y - [[$row getBBox] yMin]) % [$site getHeight]}]
    odb::dbRow_create $block halo_row $site $x $y R0 HORIZONTAL 8 [$site getWidth]
    break
  }
}

source $::env(CHECK_SCRIPT)
