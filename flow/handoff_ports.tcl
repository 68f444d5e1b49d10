# ============================================================================
# handoff_ports.tcl : mean clock arrival and port slacks of one mode
# ============================================================================

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_DB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# Read as sign-off reads a mode: parasitics first, then the SDC with the
# tree built and the driving cells in place.
switch $::env(HANDOFF_PARASITICS) {
  extracted {
    read_spef $::env(HANDOFF_SPEF)
  }
  placement {
    source $::env(HANDOFF_RC)
    estimate_parasitics -placement
  }
  default {
    fail "unknown parasitics '$::env(HANDOFF_PARASITICS)'"
  }
}

set ::clock_tree_built 1
set ::ccr_corner $corner
foreach sdc $::env(HANDOFF_SDCS) {
  read_sdc $sdc
}
if {![get_property [get_clocks core_clk] is_propagated]} {
  fail "core_clk is not propagated in mode $mode"
}

set rows {}

# ============================================================================
# Mean arrival
# ============================================================================

# Only the committed constraints measure it. They count the budgets from the
# register nearest the mean arrival, and the timer takes that register's late
# clock arrival for -max delays and its early arrival for -min delays.
if {[info commands mean_clock_arrival] ne ""} {
  set arrival [mean_clock_arrival core_clk]
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} {
    fail "[llength $chosen] reference registers for core_clk in mode $mode"
  }
  set reference [lindex [split [lindex $chosen 0] ,] 1]
  set early [get_property [get_pins $reference] arrival_min_rise]
  set late  [get_property [get_pins $reference] arrival_max_rise]
  foreach value [list $arrival $early $late] {
    if {![string is double -strict $value] || $value <= 0} {
      fail "no clock arrival at $reference in mode $mode at corner $corner"
    }
  }
  lappend rows [format "arrival %s %s %.2f %.2f %.2f %s" $mode $corner $arrival $early $late $reference]
  puts [format "handoff: core_clk arrival mean %.1f ps, at %s early %.1f ps, late %.1f ps, mode %s, corner %s" \
          $arrival $reference $early $late $mode $corner]
}

# ============================================================================
# Port slacks
# ============================================================================

# Vertex slacks come from one timing update. A port that case analysis
# holds has no timing, and one that no path leaves or reaches reads INF or
# 0, which only a path search tells from a slack.
proc port_slack {port side} {
  if {[sta::pin_sim_logic_value [sta::find_pin $port]] ne "X"} {
    return none
  }
  set slack [get_property [get_ports $port] slack_$side]
  if {$slack eq "INF" || $slack == 0} {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction [get_ports $port] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      return none
    }
    set slack [get_property [lindex $ends 0] slack]
  }
  return [format %.2f $slack]
}

set slacks [dict create]
foreach port [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}] {
  if {$port ne "core_clk"} {
    foreach side {max min} {
      dict set slacks "$port $side" [port_slack $port $side]
    }
  }
}
dict for {key slack} $slacks {
  lappend rows "slack $key $slack"
}

# ============================================================================
# Compare
# ============================================================================

# The stand-alone SDC must time every port as the committed one does.
if {[info exists ::env(HANDOFF_COMPARE)]} {
  set stream [open $::env(HANDOFF_COMPARE)]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set compared 0
  set differ 0
  foreach line $lines {
    if {[regexp {^arrival } $line]} {
      continue
    }
    if {![regexp {^slack (\S+) (max|min) (\S+)$} $line -> port side committed]} {
      fail "unparsed line in $::env(HANDOFF_COMPARE): $line"
    }
    if {![dict exists $slacks "$port $side"]} {
      fail "$port is not a port of the block"
    }
    set own [dict get $slacks "$port $side"]
    if {($own eq "none") != ($committed eq "none")
        || ($own ne "none" && abs($own - $committed) > $::env(HANDOFF_SLACK_PS))} {
      if {$differ < 10} {
        puts "handoff: $port $side slack $own ps, $committed ps with the committed SDC"
      }
      incr differ
    }
    incr compared
  }
  if {$compared != [dict size $slacks]} {
    fail "$compared port slacks in $::env(HANDOFF_COMPARE), [dict size $slacks] here"
  }
  if {$differ > 0} {
    fail "$differ of $compared port slacks differ by over $::env(HANDOFF_SLACK_PS) ps in mode $mode at corner $corner"
  }
  puts "handoff: $compared port slacks within $::env(HANDOFF_SLACK_PS) ps of the committed SDC, mode $mode, corner $corner"
}

set stream [open $::env(HANDOFF_PORTS) w]
puts $stream [join $rows \n]
close $stream
