# ============================================================================
# clock_tree_sram_late.tcl : an SRAM clock behind four extra buffers
# ============================================================================
# expects: ^FAIL clock: SRAM arrivals .* lie outside the registers'

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set driver [$block findInst sram_clkbuf_0]
set input  [$driver findITerm A]
set net    [$input getNet]
lassign [$driver getLocation] x y
$input disconnect

foreach index {0 1 2 3} {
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
