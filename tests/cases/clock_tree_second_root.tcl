# ============================================================================
# clock_tree_second_root.tcl : a register clocked straight from the pin
# ============================================================================
# expects: ^FAIL tree: core_clk drives 2 cells

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet core_clk]
    break
  }
}

source $::env(CHECK_SCRIPT)
