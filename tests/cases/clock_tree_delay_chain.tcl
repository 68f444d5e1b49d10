# ============================================================================
# clock_tree_delay_chain.tcl : two buffers padding the root
# ============================================================================
# expects: ^FAIL tree: 2 buffers in a chain below the root buffer

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set root   [$block findNet core_clk]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set root_input $iterm
  }
}
lassign [[$root_input getInst] getLocation] x y
$root_input disconnect

set net $root
foreach index {0 1} {
  set buffer [odb::dbInst_create $block $master padding_$index]
  set output [odb::dbNet_create $block padding_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$root_input connect $net

source $::env(CHECK_SCRIPT)
