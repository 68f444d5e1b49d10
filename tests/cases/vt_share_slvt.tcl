# ============================================================================
# vt_share_slvt.tcl : every LVT cell swapped for its SLVT twin
# ============================================================================
# expects: ^vt_share: FAIL$

read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name]} {
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

source $::env(CHECK_SCRIPT)
