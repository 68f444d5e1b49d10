# ============================================================================
# clock_tree_gate_far.tcl : a clock gate moved away from its registers
# ============================================================================
# expects: ^FAIL gate: .* from its registers' centre

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set shift [expr {60 * [$block getDbUnitsPerMicron]}]
    if {$x + $shift < [$die xMax]} {
      $inst setLocation [expr {$x + $shift}] $y
    } else {
      $inst setLocation [expr {$x - $shift}] $y
    }
    break
  }
}

source $::env(CHECK_SCRIPT)
