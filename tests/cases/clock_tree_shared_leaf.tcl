# ============================================================================
# clock_tree_shared_leaf.tcl : two SRAM clock pins on one leaf
# ============================================================================
# expects: ^FAIL sram: .* shares its leaf net

read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set read_pin [$inst findITerm rclk]
    $read_pin disconnect
    $read_pin connect [[$inst findITerm wclk] getNet]
    break
  }
}

source $::env(CHECK_SCRIPT)
