# ============================================================================
# admission_names_lost.tcl : bank 1 admission cells renamed
# ============================================================================
# expects: ^admission_slack: FAIL, bank\(s\) 1 have no path

read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {bank\D*1[^/]*/u_admit/} $name]} {
    $inst rename [regsub {/u_admit/} $name {/u_merged_}]
  }
}

source $::env(CHECK_SCRIPT)
