# ============================================================================
# floorplan_pin_north.tcl : a scan output moved to the north edge
# ============================================================================
# expects: ^pin sides .*FAIL$

read_db $::env(CHECK_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

place_pin -pin_name {scan_out[0]} -layer M5 -pin_size {0.064 0.256} -force_to_die_boundary \
  -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]

source $::env(CHECK_SCRIPT)
