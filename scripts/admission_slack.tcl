# ============================================================================
# admission_slack.tcl : worst setup slack through each bank's admission
# ============================================================================

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- clock and parasitics
# The SDC propagates the clock once the tree is built, which shows as a clock
# port that reaches no clock pin directly.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set ::clock_tree_built 0
  }
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ---------------------------------------------------------------- admission cells
# The flow keeps each unit's instance path in its cell names, so the cells of
# a bank's admission sit under .../g_bank[b].u_bank/u_admit/. Banks are also
# counted from the SRAM macros, so that a bank whose names were lost fails.
set admission [dict create]
set banks {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[regexp {bank\D*(\d+)[^/]*/u_admit/} $name -> bank]} {
    dict lappend admission $bank $inst
    lappend banks $bank
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    lappend banks $bank
  }
}
set banks [lsort -integer -unique $banks]
if {[llength $banks] == 0} {
  puts "admission_slack: FAIL, no bank found"
  exit 1
}

# ---------------------------------------------------------------- worst paths
set rows {}
set missing {}
foreach bank $banks {
  if {![dict exists $admission $bank]} {
    lappend missing $bank
    continue
  }
  set pins [get_pins -of_objects [dict get $admission $bank]]
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq "" || [get_property $worst slack] eq "INF"} {
    lappend missing $bank
    continue
  }
  lappend rows [list $bank [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# ---------------------------------------------------------------- hand-off report
set lines [list \
  "# admission slack, written by scripts/admission_slack.tcl" \
  "# database [file tail $::env(CHECK_DB)], mode func, slow corner, $parasitics" \
  [format "%-5s %10s  %-60s %s" bank slack_ps startpoint endpoint]]
foreach row $rows {
  lassign $row bank slack start end
  lappend lines [format "%-5d %10.1f  %-60s %s" $bank $slack $start $end]
}
foreach bank $missing {
  lappend lines [format "%-5d %10s  %s" $bank none "no path through u_admit"]
}
if {[info exists ::env(CHECK_REPORT)]} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set stream [open $::env(CHECK_REPORT) w]
  puts $stream [join $lines \n]
  close $stream
}
puts [join $lines \n]

if {[llength $missing] > 0} {
  puts "admission_slack: FAIL, bank(s) [join $missing {, }] have no path through the admission"
  exit 1
}
