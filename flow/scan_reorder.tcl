# ============================================================================
# scan_reorder.tcl : scan chains re-ordered by clock leaf
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

proc reorder_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flops whose SI a net reaches through buffers, and any scan_out port. An
# inverter on the way would change the chain's polarity, which the records
# assume is set by the flops alone.
proc reorder_loads {net chain} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[scan_is_buffer $inst]} {
        set next [[scan_output_pin $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[scan_is_inverter $inst] && [lindex [reorder_loads [[scan_output_pin $inst] getNet] $chain] 0] ne ""} {
        utl::error FLW 821 "chain $chain passes inverter [$inst getName]"
      }
    }
  }
  return [list $flops $ports]
}

proc reorder_trace {bterm chain} {
  set net [$bterm getNet]
  set members {}
  while {1} {
    lassign [reorder_loads $net $chain] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0]
      lappend members $inst
      set net [[scan_output_pin $inst] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      break
    } else {
      utl::error FLW 822 "chain $chain forks or stops after [llength $members] flops"
    }
    if {[llength $members] > 100000} {
      utl::error FLW 823 "chain $chain does not reach a scan_out port"
    }
  }
  return $members
}

# Net that feeds a chain's first SI. It is walked back through buffers, but
# never onto the port's own net, so that the port buffer stays in place.
proc reorder_head {inst} {
  set net [[$inst findITerm SI] getNet]
  while {[$net getBTermCount] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set input [[scan_input_pin [$driver getInst]] getNet]
    if {$input eq "NULL" || [$input getBTermCount] > 0} {
      break
    }
    set net $input
  }
  return $net
}

proc reorder_output_net {inst} {
  set block [$inst getBlock]
  set pin [scan_output_pin $inst]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  return [$pin getNet]
}

# A hop of more than 10 um goes through a buffer beside the driving flop, as
# the stitcher places it.
proc reorder_hop {block master from to net} {
  if {[reorder_distance [reorder_centre $from] [reorder_centre $to]] <= 10 * [$block getDbUnitsPerMicron]} {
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

# Buffers left driving nothing are removed, back to the first net that still
# has a load.
proc reorder_prune {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
    set input [[scan_input_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr ::reorder_pruned
  }
  return 0
}

# Links between flops, those that cross clock leaves, those whose capture
# clock is more than 10 ps later than the launch clock at the hold corner,
# and the scan wire in um, all links and those across leaves
proc reorder_measure {chains arrivals corner dbu} {
  set links 0
  set crossings 0
  set late 0
  set wire 0
  set across 0
  foreach members $chains {
    set previous ""
    foreach inst $members {
      if {$previous ne ""} {
        incr links
        set length [reorder_distance [reorder_centre $previous] [reorder_centre $inst]]
        incr wire $length
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr crossings
          incr across $length
        }
        if {[dict get $arrivals $inst $corner] - [dict get $arrivals $previous $corner] > 10.0} {
          incr late
        }
      }
      set previous $inst
    }
  }
  return [list $links $crossings $late [expr {double($wire) / $dbu}] [expr {double($across) / $dbu}]]
}

# ---------------------------------------------------------------- chains as stitched
set reorder_block [ord::get_db_block]
set reorder_dbu [$reorder_block getDbUnitsPerMicron]

set reorder_inputs {}
set reorder_outputs {}
for {set i 0} {[$reorder_block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  lappend reorder_inputs [$reorder_block findBTerm "scan_in\[$i\]"]
  lappend reorder_outputs [$reorder_block findBTerm "scan_out\[$i\]"]
}
set reorder_count [llength $reorder_inputs]
if {$reorder_count == 0 || "NULL" in $reorder_outputs} {
  utl::error FLW 824 "scan_in and scan_out ports do not pair up"
}

set stitched {}
set heads {}
for {set chain 0} {$chain < $reorder_count} {incr chain} {
  set members [reorder_trace [lindex $reorder_inputs $chain] $chain]
  if {[llength $members] < 2} {
    utl::error FLW 825 "chain $chain has [llength $members] flops"
  }
  lappend stitched $members
  lappend heads [reorder_head [lindex $members 0]]
}

# ---------------------------------------------------------------- clock arrivals
estimate_parasitics -placement
set reorder_arrivals [register_arrivals]
set reorder_corner [expr {"fast" in [dict keys [lindex [dict values $reorder_arrivals] 0]] ? "fast" : \
                          [lindex [dict keys [lindex [dict values $reorder_arrivals] 0]] end]}]
foreach members $stitched {
  foreach inst $members {
    if {![dict exists $reorder_arrivals $inst]} {
      utl::error FLW 826 "scan flop [$inst getName] has no clock arrival"
    }
  }
}
set measured [reorder_measure $stitched $reorder_arrivals $reorder_corner $reorder_dbu]
utl::info FLW 827 [format "Scan chains as stitched: %d links, %d across clock leaves, %d capture over 10 ps late at %s, %.0f um of scan wire (%.0f um across leaves)" \
  {*}[linsert $measured 3 $reorder_corner]]

# ---------------------------------------------------------------- chains by leaf
# Chain ends stay where the stitcher put them. The other flops are grouped by
# the net on their clock pin, the groups are cut west to east by centre into
# stripes of each chain's own length, and a group on a cut is split by x.
# Chains take the stripes in the order of their last flops, as stitched.
set lasts [lmap members $stitched {lindex $members end}]
set groups [dict create]
foreach members $stitched {
  foreach inst [lrange $members 0 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst {*}[reorder_centre $inst]]
  }
}

set ranked {}
dict for {leaf items} $groups {
  set sum 0
  foreach item $items {
    incr sum [lindex $item 1]
  }
  lappend ranked [list $leaf [expr {$sum / [llength $items]}]]
}
set body {}
foreach entry [lsort -integer -index 1 $ranked] {
  foreach item [lsort -integer -index 1 [dict get $groups [lindex $entry 0]]] {
    lappend body [list [lindex $entry 0] {*}$item]
  }
}

set chain_order {}
for {set chain 0} {$chain < $reorder_count} {incr chain} {
  lappend chain_order [list $chain [lindex [reorder_centre [lindex $lasts $chain]] 0]]
}
set chain_order [lmap item [lsort -integer -index 1 $chain_order] {lindex $item 0}]

# Within a stripe the leaf groups are ordered as the stitcher orders flops:
# up the half on the side of the southmost group and down the other. Each
# group's flops follow nearest first from the flop before them.
set reordered [lrepeat $reorder_count {}]
set first 0
foreach chain $chain_order {
  set length [llength [lindex $stitched $chain]]
  set stripe [lrange $body $first [expr {$first + $length - 2}]]
  incr first [expr {$length - 1}]

  set parts [dict create]
  foreach item $stripe {
    dict lappend parts [lindex $item 0] [lrange $item 1 3]
  }
  set centres {}
  dict for {leaf items} $parts {
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
  }
  set middle [lindex [lsort -integer [lmap centre $centres {lindex $centre 1}]] [expr {[llength $centres] / 2}]]
  set start_x [lindex [lsort -integer -index 2 $centres] 0 1]
  set near {}
  set far {}
  foreach centre $centres {
    if {([lindex $centre 1] < $middle) == ($start_x < $middle)} {
      lappend near $centre
    } else {
      lappend far $centre
    }
  }
  set tour [concat [lsort -integer -index 2 $near] [lsort -integer -decreasing -index 2 $far]]

  set point [reorder_centre [lindex $reorder_inputs $chain]]
  set order {}
  foreach centre $tour {
    set items [dict get $parts [lindex $centre 0]]
    while {[llength $items] > 0} {
      set nearest 0
      set distance -1
      for {set index 0} {$index < [llength $items]} {incr index} {
        set d [reorder_distance $point [lrange [lindex $items $index] 1 2]]
        if {$distance < 0 || $d < $distance} {
          set nearest $index
          set distance $d
        }
      }
      set item [lindex $items $nearest]
      set items [lreplace $items $nearest $nearest]
      lappend order [lindex $item 0]
      set point [lrange $item 1 2]
    }
  }
  lset reordered $chain [concat $order [list [lindex $lasts $chain]]]
}
if {$first != [llength $body]} {
  utl::error FLW 828 "[expr {[llength $body] - $first}] flops were left off the chains"
}

# ---------------------------------------------------------------- restitch
set buffer_master ""
foreach inst [$reorder_block getInsts] {
  if {[string match scan_*_buffer* [$inst getName]]} {
    set buffer_master [$inst getMaster]
    break
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 829 "no scan buffer to copy"
}

set old_nets {}
foreach members $stitched {
  foreach inst $members {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
}

set ::reorder_pruned 0
set hops_before [llength [lsearch -all -glob [lmap inst [$reorder_block getInsts] {$inst getName}] scan_hop_buffer*]]
for {set chain 0} {$chain < $reorder_count} {incr chain} {
  set net [lindex $heads $chain]
  set previous ""
  foreach inst [lindex $reordered $chain] {
    if {$previous ne ""} {
      set net [reorder_hop $reorder_block $buffer_master $previous $inst [reorder_output_net $previous]]
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }
}
foreach net [lsort -unique $old_nets] {
  reorder_prune $net
}
set hops_after [llength [lsearch -all -glob [lmap inst [$reorder_block getInsts] {$inst getName}] scan_hop_buffer*]]

set measured [reorder_measure $reordered $reorder_arrivals $reorder_corner $reorder_dbu]
utl::info FLW 827 [format "Scan chains by clock leaf: %d links, %d across clock leaves, %d capture over 10 ps late at %s, %.0f um of scan wire (%.0f um across leaves)" \
  {*}[linsert $measured 3 $reorder_corner]]
utl::info FLW 830 "Scan restitch removed $::reorder_pruned buffers; hop buffers $hops_before before, $hops_after after"

# ---------------------------------------------------------------- chain records
# Each chain keeps its length, so its polarity is unchanged: every stage
# inverts, since the scan flops have only QN.
if {[info exists ::env(RESULTS_DIR)]} {
  set summary [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $summary "chain\tlength\tinverted\tscan_in\tscan_out\tfirst\tlast"
  for {set chain 0} {$chain < $reorder_count} {incr chain} {
    set flops [lindex $reordered $chain]
    set length [llength $flops]
    puts $summary [join [list $chain $length [expr {$length % 2}] [[lindex $reorder_inputs $chain] getName] \
      [[lindex $reorder_outputs $chain] getName] [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
  }
  close $summary

  set detail [open $::env(RESULTS_DIR)/scan_order.tsv w]
  puts $detail "chain\tposition\tinstance"
  for {set chain 0} {$chain < $reorder_count} {incr chain} {
    set position 0
    foreach inst [lindex $reordered $chain] {
      puts $detail "$chain\t[incr position]\t[$inst getName]"
    }
  }
  close $detail
}
