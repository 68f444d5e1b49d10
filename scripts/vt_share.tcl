# ============================================================================
# vt_share.tcl : share of SLVT cells, limit 32%
# ============================================================================

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set limit 32.0

# Cells are the standard cells with logic: macros, taps, fill and decap are
# left out. The threshold is the kit's suffix of the cell name.
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    puts "vt_share: FAIL, [$master getName] has no threshold suffix"
    exit 1
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_share: FAIL, no standard cells"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-6s %8d  %6.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
puts [format "slvt_share_pct %.2f (limit %.0f)" $share $limit]
if {$share > $limit} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
