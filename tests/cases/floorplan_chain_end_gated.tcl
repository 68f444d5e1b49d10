# ============================================================================
# floorplan_chain_end_gated.tcl : chain 0 ends on a gated clock
# ============================================================================
# expects: ^scan chain ends .*FAIL$

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The last flop of chain 0 drives scan_out[0], through the port buffer.
set net [[$block findBTerm {scan_out[0]}] getNet]
while {[[[$net getFirstOutput] getInst] findITerm SI] eq "NULL"} {
  set buffer [[$net getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
set last [[$net getFirstOutput] getInst]

# Any clock gate's output serves.
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    set clock [$last findITerm CLK]
    $clock disconnect
    $clock connect [$gclk getNet]
    break
  }
}

source $::env(CHECK_SCRIPT)
