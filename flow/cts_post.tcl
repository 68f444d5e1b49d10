# ============================================================================
# cts_post.tcl : one clock tree, SRAM leaf drivers, repair, clock NDR
# ============================================================================

# The stage's SDC lost the tree condition when it was written out, so the
# committed one is read again with the tree built.
set ::clock_tree_built 1
foreach sdc $::env(CCR_FLOW_SDCS) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set root  [$block findNet core_clk]
set dbu   [$block getDbUnitsPerMicron]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The latest rising clock arrival at each corner, in ps, as a dict
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

proc inst_arrivals {inst pin} {
  arrivals [get_pins [$inst getName]/$pin]
}

proc mean_arrivals {list} {
  set sums {}
  foreach entry $list {
    dict for {corner time} $entry {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [llength $list]}}
}

# Path arrivals are read straight from the timing graph, which a slack query
# brings up to date first.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    dict set found [sta::sta_to_db_inst [$pin instance]] [arrivals $pin]
  }
  return $found
}

# A leaf buffer counts only if its path up to core_clk passes no clock gate,
# since the SRAMs are clocked without one.
proc ungated_buffer {inst root} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root}]
}

proc registers_below {inst registers} {
  set found {}
  foreach load [clock_loads [[$inst findITerm Y] getNet]] {
    if {[is_clock_buffer $load]} {
      lappend found {*}[registers_below $load $registers]
    } elseif {[dict exists $registers $load]} {
      lappend found [dict get $registers $load]
    }
  }
  return $found
}

proc nearest {points x y} {
  tcl::mathfunc::min {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]
}

proc net_points {net} {
  lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}
}

# ============================================================================
# One tree
# ============================================================================

# The tree builder gives the clock gates a tree of their own and the ungated
# registers another, both from the pin, and pads the faster one with delay
# buffers. The top-level delay buffers come out, and the register tree's
# subtrees are then hung on those nets of the gate tree whose arrival matches
# theirs, so that every register shares the gate tree's trunk.
set delay_buffers [get_cells -quiet delaybuf_*]
if {[llength $delay_buffers] > 0} {
  utl::info FLW 749 "Removing [llength $delay_buffers] delay buffers"
  remove_buffers {*}$delay_buffers
}

set gate_root     ""
set register_root ""
foreach inst [clock_loads $root] {
  set queue [list $inst]
  set gated 0
  while {[llength $queue] > 0 && !$gated} {
    set queue [lassign $queue next]
    if {[is_gate $next]} {
      set gated 1
    } elseif {[is_clock_buffer $next]} {
      lappend queue {*}[clock_loads [[$next findITerm Y] getNet]]
    }
  }
  if {$gated} {
    set gate_root $inst
  } elseif {[is_clock_buffer $inst]} {
    set register_root $inst
  }
}

if {$gate_root ne "" && $register_root ne ""} {
  estimate_parasitics -placement
  set registers [register_arrivals]

  # Gate tree nets ahead of any clock gate, with their driver's arrivals, and
  # the gated registers' mean arrival
  set gate_nets {}
  set gated_arrivals {}
  set queue [list [list $gate_root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry inst gated
    if {[is_gate $inst]} {
      lappend queue {*}[lmap load [clock_loads [[$inst findITerm GCLK] getNet]] {list $load 1}]
    } elseif {[is_clock_buffer $inst]} {
      set net [[$inst findITerm Y] getNet]
      if {!$gated && ![string match *delaybuf* [$inst getName]]} {
        lappend gate_nets [list $net [inst_arrivals $inst Y] [net_points $net]]
      }
      lappend queue {*}[lmap load [clock_loads $net] {list $load $gated}]
    } elseif {$gated && [dict exists $registers $inst]} {
      lappend gated_arrivals [dict get $registers $inst]
    }
  }
  set gated_mean [mean_arrivals $gated_arrivals]

  # Register tree by level
  set levels [list [list $register_root]]
  while {1} {
    set next {}
    foreach inst [lindex $levels end] {
      foreach load [clock_loads [[$inst findITerm Y] getNet]] {
        if {[is_clock_buffer $load]} {
          lappend next $load
        }
      }
    }
    if {[llength $next] == 0} break
    lappend levels $next
  }

  # A subtree's hanging point is scored by its worst corner's mismatch to the
  # gated registers' mean, plus 0.2 ps a micron of stub, plus the on-chip
  # variation (5% each way) of the clock path below the hanging point, which
  # the subtree's paths to the gated registers around it do not share. A gate
  # tree net takes at most one subtree, and a level may have at most a
  # quarter as many buffers as there are such nets.
  set best_level -1
  set best_cost  0
  set best_plan  {}
  for {set level 0} {$level < [llength $levels] - 1} {incr level} {
    set buffers [lindex $levels $level]
    if {[llength $buffers] * 4 > [llength $gate_nets]} break
    set taken {}
    set plan  {}
    set cost  0.0
    foreach buffer $buffers {
      set below [mean_arrivals [registers_below $buffer $registers]]
      set input [inst_arrivals $buffer A]
      lassign [[$buffer findITerm A] getAvgXY] found x y
      set choice ""
      foreach entry $gate_nets {
        lassign $entry net net_arrivals points
        if {$net in $taken} continue
        set mismatch 0.0
        set unshared 0.0
        dict for {corner time} $net_arrivals {
          set need [expr {[dict get $input $corner] + [dict get $gated_mean $corner] - [dict get $below $corner]}]
          set mismatch [expr {max($mismatch, abs($time - $need))}]
          set unshared [expr {max($unshared, [dict get $gated_mean $corner] - $time)}]
        }
        set score [expr {$mismatch + 0.1 * $unshared + 0.2 * [nearest $points $x $y] / $dbu}]
        if {$choice eq "" || $score < $choice_score} {
          set choice       $net
          set choice_score $score
        }
      }
      lappend taken $choice
      lappend plan [list $buffer $choice]
      set cost [expr {$cost + $choice_score}]
    }
    set cost [expr {$cost / [llength $buffers]}]
    utl::info FLW 755 [format "Register tree level %d: %d subtrees, score %.1f ps" $level [llength $buffers] $cost]
    if {$best_level < 0 || $cost < $best_cost} {
      set best_level $level
      set best_cost  $cost
      set best_plan  $plan
    }
  }

  if {$best_level < 0} {
    utl::error FLW 752 "The gate tree has too few nets to hang the register tree on"
  }
  foreach step $best_plan {
    lassign $step buffer net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }

  # The register tree's buffers above the hanging level now drive nothing but
  # each other and the builder's dummy loads.
  set trunk [concat {*}[lrange $levels 0 [expr {$best_level - 1}]]]
  foreach inst $trunk {
    foreach load [clock_loads [[$inst findITerm Y] getNet]] {
      if {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] eq "NULL"} {
        odb::dbInst_destroy $load
      } elseif {![is_clock_buffer $load]} {
        utl::error FLW 753 "[$load getName] hangs on the register tree's trunk"
      }
    }
  }
  foreach inst $trunk {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  utl::info FLW 754 [format "Register tree hung on the gate tree at level %d: %d subtrees, score %.1f ps" \
    $best_level [llength $best_plan] $best_cost]
}

# ============================================================================
# Leaf groups onto the mean arrival
# ============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

# ============================================================================
# SRAM leaf drivers
# ============================================================================

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated_buffer $inst $root]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 741 "No ungated register leaf buffer found on core_clk"
}
utl::info FLW 742 "[llength $leaves] ungated register leaf buffers"

# Each SRAM clock pin gets a buffer of the nearest ungated leaf's type, fed
# from that leaf's input net and placed just outside the macro's pin edge.
set index 0
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest  ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest  $leaf
      set distance $d
    }
  }

  set box    [$macro getBBox]
  set offset [expr {3 * $dbu}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clkbuf_$index]
  set net    [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer "$inst_name/$pin_name"]
  incr index
}
global_connect

# Each SRAM buffer is then fed from the nearest register leaf net, or net
# into a register leaf buffer, within 40 um that puts its pin at least 8 ps
# inside the registers' spread at both corners. One tree level is about
# 40 ps at SS, and the nearest leaf alone can land at the spread's edge. A
# trunk net is taken only where no such net does, since a stub's load delays
# every register below it, and failing that the net that puts the pin
# farthest inside. A move is predicted from the nets' arrivals and 0.3 ps a
# micron of stub, which can miss by 10 ps, so each later round measures it
# and keeps a net that measures 8 ps inside, and the last round only reports.
set leaf_nets {}
foreach leaf $leaves {
  lappend leaf_nets [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]
}
set feeds {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || [string match *delaybuf* [$inst getName]]} continue
  if {[string match sram_clkbuf_* [$inst getName]] || ![ungated_buffer $inst $root]} continue
  set net [[$inst findITerm Y] getNet]
  lappend feeds [list $net $inst [net_points $net] [expr {$net ni $leaf_nets}]]
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set flops {}
  dict for {inst times} [register_arrivals] {
    if {![[$inst getMaster] isBlock]} {
      lappend flops $times
    }
  }
  set register_low  {}
  set register_high {}
  foreach times $flops {
    dict for {corner time} $times {
      if {![dict exists $register_low $corner] || $time < [dict get $register_low $corner]} {
        dict set register_low $corner $time
      }
      if {![dict exists $register_high $corner] || $time > [dict get $register_high $corner]} {
        dict set register_high $corner $time
      }
    }
  }
  set driven [dict create]
  foreach feed $feeds {
    dict set driven [lindex $feed 0] [inst_arrivals [lindex $feed 1] Y]
  }
  set at_pins [dict create]
  foreach entry $sram_buffers {
    dict set at_pins [lindex $entry 1] [arrivals [get_pins [lindex $entry 1]]]
  }

  foreach entry $sram_buffers {
    lassign $entry buffer pin_name
    set current [[$buffer findITerm A] getNet]
    set at_pin  [dict get $at_pins $pin_name]
    set at_net  [dict get $driven $current]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set stub [expr {[nearest [net_points $current] $x $y] / double($dbu)}]

    set best ""
    foreach feed $feeds {
      lassign $feed net driver points trunk
      set distance [expr {[nearest $points $x $y] / double($dbu)}]
      if {$distance > 40 && $net ne $current} continue
      set driver_arrivals [dict get $driven $net]
      set margin ""
      dict for {corner low} $register_low {
        set predicted [expr {[dict get $at_pin $corner] - [dict get $at_net $corner] \
                             + [dict get $driver_arrivals $corner] + 0.3 * ($distance - $stub)}]
        set inside    [expr {min($predicted - $low, [dict get $register_high $corner] - $predicted)}]
        set margin    [expr {$margin eq "" ? $inside : min($margin, $inside)}]
      }
      if {$net eq $current && ($round == 4 || $round > 1 && $margin >= 8.0)} {
        set score -1
      } else {
        set score [expr {$margin >= 8.0 ? $distance + 1000 * $trunk : 1e6 - $margin}]
      }
      if {$best eq "" || $score < $best_score} {
        set best        $net
        set best_score  $score
        set best_margin $margin
      }
    }
    if {$best ne $current} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
    if {$round == 4} {
      utl::info FLW 743 [format "%s on %s from %s, %.1f ps inside the registers' spread" \
        $pin_name [$buffer getName] [$best getName] $best_margin]
    }
  }
}

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# The chains were stitched before the tree existed, so most links joined
# flops on different leaves, and each such link pays the skew and the
# unshared clock path as hold. They are re-ordered leaf by leaf before repair.
source [file join [file dirname [info script]] scan_reorder.tcl]

# ============================================================================
# Repair on the built tree
# ============================================================================

estimate_parasitics -placement
# Setup repair takes the worst 5% of violating endpoints and at most 150
# steps: after the tree the clock gates' enables lose about 150 ps to the
# gates' early clock, which sizing cannot recover, and a full pass over some
# 3,400 endpoints would run for hours. The repair keeps a setup margin
# (CTS_SETUP_MARGIN): in run closing-1 the worst setup slack went from
# +3.0 ps here to -49.4 ps at global route and -59.7 ps at SS on extracted
# parasitics, because the placement estimate misses the routed wires.
repair_design_helper
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 5 -max_iterations 150 \
  -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Hold repair can end with endpoints still short (RSZ-0064). Pass-3's stopped
# at -21.2 ps on a scan input, which a second call on the legalized database
# repaired to +5.0 ps with 399 buffers.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Clock wires
# ============================================================================

# Double spacing on the clock layers, at the default width. M5 to M7 allow
# only the widths of their width tables, and a doubled width broke the
# rect-only rule wherever a clock wire met a via.
create_ndr -name clock_ndr -spacing {M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_ndr -all_clocks

# Repair buffers join no supply on their own
global_connect
