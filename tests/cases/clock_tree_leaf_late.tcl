# ============================================================================
# clock_tree_leaf_late.tcl : one register leaf behind three extra buffers
# ============================================================================
# expects: ^FAIL clock: registers spread over .* limit

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# The first buffer whose output clocks a register
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set leaf ""
  foreach iterm [$output getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf $inst
      break
    }
  }
  if {$leaf ne ""} break
}

set input [$leaf findITerm A]
set net   [$input getNet]
lassign [$leaf getLocation] x y
$input disconnect
foreach index {0 1 2} {
  set buffer [odb::dbInst_create $block $master late_$index]
  set output [odb::dbNet_create $block late_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$input connect $net

source $::env(CHECK_SCRIPT)
