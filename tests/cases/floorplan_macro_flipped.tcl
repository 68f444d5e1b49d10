# ============================================================================
# floorplan_macro_flipped.tcl : bank 0 SRAM 0 turned to face west
# ============================================================================
# expects: ^macro orientation .*FAIL$

read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -nocase {bank\D*0\D.*sram\D*0} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
  }
}

source $::env(CHECK_SCRIPT)
