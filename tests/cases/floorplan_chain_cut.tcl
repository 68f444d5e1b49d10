# ============================================================================
# floorplan_chain_cut.tcl : one scan flop taken off its chain
# ============================================================================
# expects: ^scan chain count .*FAIL$

read_db $::env(CHECK_DB)

# The first flop whose SI a flop drives is cut loose.
foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver [[$si getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm SI] ne "NULL"} {
    $si disconnect
    break
  }
}

source $::env(CHECK_SCRIPT)
