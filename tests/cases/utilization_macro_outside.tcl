# ============================================================================
# utilization_macro_outside.tcl : one macro moved off the core
# ============================================================================
# expects: ^utilization: FAIL, 1 instance

read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set die [[ord::get_db_block] getDieArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [$die xMax] [$die yMin]
    break
  }
}

source $::env(CHECK_SCRIPT)
