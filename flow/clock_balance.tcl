# ============================================================================
# clock_balance.tcl : leaf groups re-hung onto the registers' mean arrival
# ============================================================================

# Runs inside cts_post.tcl before the SRAM leaf drivers and the scan
# re-order, and uses that file's procs.

proc balance_output {inst} {
  if {[is_gate $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc balance_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tree nets below the pin: driver, parent net and gate domain of each
proc balance_walk {root} {
  set tree  [dict create]
  set queue {}
  foreach load [clock_loads $root] {
    lappend queue [list $load $root ""]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry inst parent domain
    if {[is_gate $inst]} {
      set domain [$inst getName]
    } elseif {![is_clock_buffer $inst]} {
      continue
    }
    set net [balance_output $inst]
    if {$net eq "NULL"} continue
    dict set tree $net [list $inst $parent $domain]
    foreach load [clock_loads $net] {
      lappend queue [list $load $net $domain]
    }
  }
  return $tree
}

proc balance_ancestors {tree net} {
  set chain {}
  while {[dict exists $tree $net]} {
    lappend chain $net
    set net [lindex [dict get $tree $net] 1]
  }
  lappend chain $net
  return $chain
}

proc balance_registers {net registers} {
  set found {}
  foreach load [clock_loads $net] {
    if {[dict exists $registers $load]} {
      lappend found [dict get $registers $load]
    } elseif {[is_gate $load] || [is_clock_buffer $load]} {
      lappend found {*}[balance_registers [balance_output $load] $registers]
    }
  }
  return $found
}

# Stub delay a micron, by corner name prefix, from the SRAM leaf fit
proc balance_stub {corner} {
  expr {[string match *fast* $corner] || [string match *ff* $corner] ? 0.2 : 0.3}
}

# A group is the set of registers below one clock gate or one register leaf
# buffer. A group whose mean arrival lies more than 10 ps from the mean of
# every register, at either corner, is moved onto the tree net within 30 um
# that brings its mean closest, scored by the worst
# corner's error, plus a tenth of the clock path it stops sharing with its
# old neighbours (the on-chip variation that their paths then pay), plus
# 0.05 ps a micron of stub. A leaf below a gate stays below that gate, and a
# net takes at most two new groups a round, since each load delays the
# groups already there. Only a buffer's net that drives no register takes a
# group. Groups hung on other groups' leaf nets moved again with them and
# built chains of leaf buffers, and an ICGx1 given one more BUFx24 to drive
# rose from 36 to 133 ps at SS.
set balance_limit  10.0
set balance_reach  30.0
set balance_rounds 3

proc balance_error {mean target} {
  set error 0.0
  dict for {corner time} $mean {
    set error [expr {max($error, abs($time - [dict get $target $corner]))}]
  }
  return $error
}

proc balance_measure {} {
  estimate_parasitics -placement
  set registers [register_arrivals]
  dict filter $registers script {inst times} {expr {![[$inst getMaster] isBlock]}}
}

# A move is predicted from the nets' arrivals, and each round measures the
# last round's moves and takes back any whose group came out further off.
# Two rounds of moves and a last measure: on pass-5's tree a third and
# fourth round widened the spread again, from 52.0 to 58.0 and 56.4 ps at
# SS, as the added loads delayed the groups left in place.
set last_moves {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set flops  [balance_measure]
  set target [mean_arrivals [dict values $flops]]

  set reverted 0
  foreach move $last_moves {
    lassign $move input old_net group_net old_error
    if {[balance_error [mean_arrivals [balance_registers $group_net $flops]] $target] > $old_error} {
      $input disconnect
      $input connect $old_net
      incr reverted
    }
  }
  if {$reverted > 0} {
    utl::info FLW 763 "Clock balance round $round: $reverted of [llength $last_moves] moves taken back"
    set flops  [balance_measure]
    set target [mean_arrivals [dict values $flops]]
  }
  set last_moves {}

  set low  {}
  set high {}
  dict for {inst times} $flops {
    dict for {corner time} $times {
      if {![dict exists $low $corner] || $time < [dict get $low $corner]} {
        dict set low $corner $time
      }
      if {![dict exists $high $corner] || $time > [dict get $high $corner]} {
        dict set high $corner $time
      }
    }
  }
  set spread [join [lmap corner [dict keys $target] {
    format "%s %.1f to %.1f ps, mean %.1f" $corner [dict get $low $corner] [dict get $high $corner] \
      [dict get $target $corner]
  }] ", "]
  utl::info FLW 761 "Clock balance round $round: $spread"
  if {$round == $balance_rounds} break

  set tree    [balance_walk $root]
  set driven  [dict create]
  set points  [dict create]
  set boxes   [dict create]
  dict for {net entry} $tree {
    dict set driven $net [inst_arrivals [lindex $entry 0] [expr {[is_gate [lindex $entry 0]] ? "GCLK" : "Y"}]]
    set net_points [net_points $net]
    dict set points $net $net_points
    set xs [lmap point $net_points {lindex $point 0}]
    set ys [lmap point $net_points {lindex $point 1}]
    dict set boxes $net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                              [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  set reach [expr {$balance_reach * $dbu}]

  # Nets by bin of the reach's size, so that a group looks at its own bin
  # and the eight around it
  set bins [dict create]
  dict for {net box} $boxes {
    lassign $box x_low x_high y_low y_high
    for {set column [expr {int($x_low / $reach)}]} {$column <= int($x_high / $reach)} {incr column} {
      for {set row [expr {int($y_low / $reach)}]} {$row <= int($y_high / $reach)} {incr row} {
        dict lappend bins "$column $row" $net
      }
    }
  }

  # Leaf nets drive registers. Groups, worst first
  set leaf_nets [dict create]
  dict for {net entry} $tree {
    foreach load [clock_loads $net] {
      if {[dict exists $flops $load]} {
        dict set leaf_nets $net 1
        break
      }
    }
  }
  set groups {}
  dict for {net entry} $tree {
    lassign $entry inst parent domain
    if {[string match *delaybuf* [$inst getName]] || [string match sram_clkbuf_* [$inst getName]]} continue
    if {![is_gate $inst] && ![dict exists $leaf_nets $net]} continue
    if {![dict exists $tree $parent]} continue
    set below [balance_registers $net $flops]
    if {[llength $below] == 0} continue
    set mean  [mean_arrivals $below]
    set error [balance_error $mean $target]
    if {$error > $balance_limit} {
      lappend groups [list $inst $net $parent $domain $mean $error]
    }
  }
  set groups [lsort -real -decreasing -index 5 $groups]

  set taken  [dict create]
  set moved_nets [dict create]
  set moved  {}
  set moves  0
  set gained 0.0
  foreach group $groups {
    lassign $group inst net parent domain mean error
    if {[is_gate $inst]} {
      set domain ""
    }
    # A gate that moved this round leaves its leaves for the next round
    if {$domain ne "" && $domain in $moved} continue

    set input [balance_input $inst]
    lassign [$input getAvgXY] found x y
    set stub      [expr {[nearest [dict get $points $parent] $x $y] / double($dbu)}]
    set at_parent [dict get $driven $parent]
    set lineage   [balance_ancestors $tree $parent]

    set nearby {}
    set column [expr {int($x / $reach)}]
    set row    [expr {int($y / $reach)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]} {
          lappend nearby {*}[dict get $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]
        }
      }
    }

    set best       $parent
    set best_score $error
    foreach candidate [lsort -unique $nearby] {
      if {$candidate eq $net || $candidate eq $parent} continue
      lassign [dict get $tree $candidate] driver grand cand_domain
      if {$cand_domain ne $domain || ![is_clock_buffer $driver] || [dict exists $leaf_nets $candidate]} continue
      if {[string match sram_clkbuf_* [$driver getName]]} continue
      if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= 2} continue
      lassign [dict get $boxes $candidate] x_low x_high y_low y_high
      if {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high) > $reach} continue
      set distance [expr {[nearest [dict get $points $candidate] $x $y] / double($dbu)}]
      if {$distance > $balance_reach} continue
      # No net below the group itself, nor below a group moved this round,
      # whose place in the tree the walk no longer knows
      set chain [balance_ancestors $tree $candidate]
      if {$net in $chain} continue
      set stale 0
      foreach ancestor $chain {
        if {[dict exists $moved_nets $ancestor]} {
          set stale 1
          break
        }
      }
      if {$stale} continue

      set predicted_error 0.0
      dict for {corner time} $mean {
        set predicted [expr {$time - [dict get $at_parent $corner] + [dict get $driven $candidate $corner] \
                             + [balance_stub $corner] * ($distance - $stub)}]
        set predicted_error [expr {max($predicted_error, abs($predicted - [dict get $target $corner]))}]
      }
      set common ""
      foreach ancestor $chain {
        if {$ancestor in $lineage} {
          set common $ancestor
          break
        }
      }
      set lost 0.0
      if {$common ne "" && [dict exists $driven $common]} {
        dict for {corner time} $at_parent {
          set lost [expr {max($lost, $time - [dict get $driven $common $corner])}]
        }
      } else {
        set lost [tcl::mathfunc::max {*}[dict values $at_parent]]
      }
      set score [expr {$predicted_error + 0.1 * $lost + 0.05 * $distance}]
      if {$score < $best_score - 2.0} {
        set best       $candidate
        set best_score $score
      }
    }
    if {$best ne $parent} {
      $input disconnect
      $input connect $best
      dict incr taken $best
      dict set moved_nets $net 1
      lappend last_moves [list $input $parent $net $error]
      lappend moved [$inst getName]
      incr moves
      set gained [expr {$gained + $error - $best_score}]
    }
  }
  utl::info FLW 762 [format "Clock balance round %d: %d groups off the mean by over %.0f ps, %d moved, %.0f ps predicted gain" \
    $round [llength $groups] $balance_limit $moves $gained]
}
