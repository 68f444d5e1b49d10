# ============================================================================
# scan_stitch.tcl : stitch balanced scan chains by placement
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

proc stitch_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc stitch_output_net {inst} {
  set block [$inst getBlock]
  set pin [scan_output_pin $inst]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  return [$pin getNet]
}

# Scan ports get the buffer master that the other ports use most.
proc stitch_buffer_master {block} {
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst]} {
        dict incr counts [[$inst getMaster] getName]
      }
    }
  }
  if {[dict size $counts] == 0} {
    utl::error FLW 818 "no port buffer to copy"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [[ord::get_db] findMaster [lindex $ranked 0]]
}

# A hop of more than 10 um between flops of a chain, such as the one into a
# chain end by its pin or one across a macro, goes through a buffer beside
# the driving flop, so that the flop's output sees one buffer input instead
# of the long scan wire.
proc stitch_hop {block master from to net} {
  lassign [stitch_centre $from] from_x from_y
  lassign [stitch_centre $to] to_x to_y
  if {abs($from_x - $to_x) + abs($from_y - $to_y) <= 10 * [$block getDbUnitsPerMicron]} {
    return $net
  }
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL scan_hop_buffer]]
  $buffer setLocation {*}[$from getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$block makeNewNetName NULL scan_hop_net]]
  [scan_input_pin $buffer] connect $net
  [scan_output_pin $buffer] connect $output
  return $output
}

proc stitch_buffer {block master bterm input output} {
  set core [$block getCoreArea]
  lassign [stitch_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL scan_port_buffer]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [scan_input_pin $buffer] connect $input
  [scan_output_pin $buffer] connect $output
}

# ---------------------------------------------------------------- scan ports
set stitch_block [ord::get_db_block]

set stitch_inputs {}
set stitch_outputs {}
for {set i 0} {[$stitch_block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  lappend stitch_inputs [$stitch_block findBTerm "scan_in\[$i\]"]
  lappend stitch_outputs [$stitch_block findBTerm "scan_out\[$i\]"]
}
set chain_count [llength $stitch_inputs]
if {$chain_count == 0 || "NULL" in $stitch_outputs} {
  utl::error FLW 811 "scan_in and scan_out ports do not pair up"
}
set pins_placed [expr {[[lindex $stitch_outputs 0] getFirstPinPlacementStatus] ne "NONE"}]

# ---------------------------------------------------------------- scan flops
# A flop clocked straight from a port, with no gate on the way, can end a
# chain. One whose D comes straight from an input port cannot, because it
# would read as the first stage of a synchronizer, and one that drives an
# output port already keeps that port's timing to itself.
set stitch_flops {}
set stitch_plain {}
set stitch_ends {}
foreach inst [$stitch_block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop_edge $master] eq ""} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    lappend stitch_plain [$inst getName]
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 813 "scan flop [$inst getName] is not placed"
  }
  lappend stitch_flops $inst
  set ungated [scan_from_input_port [scan_root [[$inst findITerm CLK] getNet]]]
  set from_port [scan_from_input_port [scan_root [[$inst findITerm D] getNet]]]
  set to_port [scan_drives_port [[scan_output_pin $inst] getNet]]
  if {$ungated && !$from_port && !$to_port} {
    lappend stitch_ends $inst
  }
}
if {[llength $stitch_plain] > 0} {
  utl::error FLW 812 "flip-flops left without scan: [lrange $stitch_plain 0 9]"
}
if {[llength $stitch_ends] < $chain_count} {
  utl::error FLW 814 "only [llength $stitch_ends] ungated flops can end a chain"
}

# ---------------------------------------------------------------- chain ends
# Each scan_out pin, west to east, takes the nearest ungated flop still free
# as its chain end, so that the end's scan output is a short wire. Pass-2 took
# the southmost ungated flops, all in the south-west corner, whose scan wires
# ran up to 170 um to their pins and slowed the flops' functional paths.
# Ports not yet placed take the southmost flops in index order.
set candidates {}
foreach inst $stitch_ends {
  lappend candidates [list $inst {*}[stitch_centre $inst]]
}
set stitch_last [dict create]
if {$pins_placed} {
  set outputs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend outputs [list $chain {*}[stitch_centre [lindex $stitch_outputs $chain]]]
  }
  foreach output [lsort -integer -index 1 $outputs] {
    lassign $output chain pin_x pin_y
    set nearest -1
    set distance 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      lassign [lindex $candidates $index] inst x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest < 0 || $d < $distance} {
        set nearest $index
        set distance $d
      }
    }
    dict set stitch_last $chain [lindex $candidates $nearest 0]
    set candidates [lreplace $candidates $nearest $nearest]
  }
} else {
  set ends [lrange [lsort -integer -index 2 $candidates] 0 [expr {$chain_count - 1}]]
  set chain 0
  foreach end [lsort -integer -index 1 $ends] {
    dict set stitch_last $chain [lindex $end 0]
    incr chain
  }
}

# A chain end can lie a few rows too far north for the scan_out budget, so it
# moves straight south into the second row. Detailed placement legalizes it
# there.
set stitch_core [$stitch_block getCoreArea]
set stitch_row_h [[[lindex [$stitch_block getRows] 0] getSite] getHeight]
set stitch_end_y [expr {[$stitch_core yMin] + $stitch_row_h}]
foreach inst [dict values $stitch_last] {
  lassign [$inst getLocation] x y
  if {$y > $stitch_end_y} {
    $inst setLocation $x $stitch_end_y
  }
}

# ---------------------------------------------------------------- chain bodies
# The other flops are cut west to east into stripes of equal count, and the
# chains take them in the order of their last flops. A chain starts at the
# southmost flop of its stripe, climbs that half of the stripe and comes down
# the other half, so it starts and ends at the south edge.
set chain_order {}
dict for {chain inst} $stitch_last {
  lappend chain_order [list $chain [lindex [stitch_centre $inst] 0]]
}
set chain_order [lmap item [lsort -integer -index 1 $chain_order] {lindex $item 0}]

set lasts [dict values $stitch_last]
set body {}
foreach inst $stitch_flops {
  if {$inst ni $lasts} {
    lappend body [list $inst {*}[stitch_centre $inst]]
  }
}
set body [lsort -integer -index 1 $body]

set total [llength $stitch_flops]
set stitch_chains [dict create]
set first 0
foreach chain $chain_order {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set stripe [lrange $body $first [expr {$first + $length - 2}]]
  incr first [expr {$length - 1}]

  set stripe_x [lsort -integer [lmap item $stripe {lindex $item 1}]]
  set middle [lindex $stripe_x [expr {[llength $stripe_x] / 2}]]
  set start_x [lindex [lsort -integer -index 2 $stripe] 0 1]
  set near {}
  set far {}
  foreach item $stripe {
    if {([lindex $item 1] < $middle) == ($start_x < $middle)} {
      lappend near $item
    } else {
      lappend far $item
    }
  }
  set order [concat [lsort -integer -index 2 $near] [lsort -integer -decreasing -index 2 $far]]
  dict set stitch_chains $chain [concat [lmap item $order {lindex $item 0}] [list [dict get $stitch_last $chain]]]
}

# ---------------------------------------------------------------- scan_out ties
# The RTL ties each scan_out low. The tie is found behind any port buffer and
# removed, and the last flop drives the port buffer in its place.
proc stitch_untie {bterm source buffer_master} {
  set block [$bterm getBlock]
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      utl::error FLW 815 "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_is_tie $inst]} {
      break
    }
    if {![scan_is_buffer $inst] || [$net getITermCount] + [$net getBTermCount] != 2} {
      utl::error FLW 816 "[$bterm getName] is driven by logic, not by a tie"
    }
    set load [scan_input_pin $inst]
    set net [$load getNet]
  }

  set others [expr {[$net getITermCount] + [$net getBTermCount] - 2}]
  if {$load eq $bterm} {
    $driver disconnect
    stitch_buffer $block $buffer_master $bterm $source $net
  } else {
    stitch_connect $load $source
  }
  if {$others == 0} {
    odb::dbInst_destroy $inst
    if {$load ne $bterm} {
      odb::dbNet_destroy $net
    }
  }
}

# ---------------------------------------------------------------- stitch
set buffer_master [stitch_buffer_master $stitch_block]
set report {}
dict for {chain flops} $stitch_chains {
  set scan_in [lindex $stitch_inputs $chain]
  set scan_out [lindex $stitch_outputs $chain]

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $stitch_block [$scan_in getName]]
    $scan_in connect $port_net
  }
  if {[$port_net getITermCount] == 0} {
    set net [odb::dbNet_create $stitch_block [$stitch_block makeNewNetName NULL scan_port_net]]
    stitch_buffer $stitch_block $buffer_master $scan_in $port_net $net
  } else {
    set net $port_net
  }

  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set net [stitch_hop $stitch_block $buffer_master $previous $inst $net]
    }
    stitch_connect [$inst findITerm SI] $net
    set net [stitch_output_net $inst]
    set previous $inst
  }
  stitch_untie $scan_out $net $buffer_master

  set length [llength $flops]
  lappend report [list $chain $length [expr {$length % 2}] [$scan_in getName] [$scan_out getName] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ---------------------------------------------------------------- chain records
# Every stage inverts, since the scan flops have only QN: a bit shifted in at
# scan_in reaches scan_out after `length` clocks, inverted when `length` is odd.
if {[info exists ::env(RESULTS_DIR)]} {
  set summary [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $summary "chain\tlength\tinverted\tscan_in\tscan_out\tfirst\tlast"
  foreach row $report {
    puts $summary [join $row \t]
  }
  close $summary

  set detail [open $::env(RESULTS_DIR)/scan_order.tsv w]
  puts $detail "chain\tposition\tinstance"
  dict for {chain flops} $stitch_chains {
    set position 0
    foreach inst $flops {
      puts $detail "$chain\t[incr position]\t[$inst getName]"
    }
  }
  close $detail
}

foreach row $report {
  utl::info FLW 817 "scan chain [lindex $row 0]: [lindex $row 1] flops, inverted [lindex $row 2], last [lindex $row 6]"
}
