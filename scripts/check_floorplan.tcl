# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow scan_cells.tcl]

set check_failures 0
set check_listed 0

# A miss whose key (floorplan_ and the target) stands in the pending list is
# still printed as a failure, but only an unlisted miss fails the check.
set pending_keys {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^([^#\s]\S*)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc check_line {target required measured pass} {
  set key "floorplan_[string map {{ } _ - _} $target]"
  set result [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass && $key in $::pending_keys} {
    set result "FAIL, listed as $key"
    incr ::check_listed
  } elseif {!$pass} {
    incr ::check_failures
  }
  puts [format "%-20s %-38s %-40s %s" $target $required $measured $result]
}

# A target whose data cannot be read fails with the reason.
proc check_target {target body} {
  if {[catch {uplevel #0 $body} message]} {
    check_line $target "readable" "cannot read: $message" 0
  }
}

proc check_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not given"
  }
  return $::env($name)
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $total
}

# ---------------------------------------------------------------- database
if {[ord::get_db_block] eq "NULL"} {
  read_db [check_setting CHECK_DB]
}
foreach library [check_setting CHECK_LIBS] {
  read_liberty $library
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_um2 <= 0} {
  error "the core has no area"
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

puts [format "%-20s %-38s %-40s %s" target required measured result]

# ---------------------------------------------------------------- utilization
# The core is sized from the synthesized netlist, so the start figure takes
# that netlist's cells and macros over the placed core.
check_target "utilization start" {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db [check_setting CHECK_SYNTH_DB]
  set start [expr {100.0 * [area_um2 [[$synth_db getChip] getBlock]] / $core_um2}]
  check_line "utilization start" "53 +/- 1 %" [format "%.2f %%" $start] \
    [expr {abs($start - 53.0) <= 1.0}]
}

# ---------------------------------------------------------------- outline
check_target "outline" {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  check_line "outline" "north-south 1.3 +/- 0.005 x east-west" \
    [format "%.3f x %.3f um, %.4f" [um [$die dx]] [um [$die dy]] $ratio] \
    [expr {abs($ratio - 1.3) <= 0.005}]
}

check_target "utilization placed" {
  set placed [expr {100.0 * [area_um2 $block] / $core_um2}]
  puts [format "%-20s %-38s %-40s %s" "utilization placed" "" [format "%.2f %%" $placed] INFO]
}

# ---------------------------------------------------------------- keep-outs
# Rows are cut around each macro by the halo, so no cell can be legalized in
# it. The gap to the nearest row is measured on each side.
check_target "keep-outs" {
  set halo_x [check_setting MACRO_ROWS_HALO_X]
  set halo_y [check_setting MACRO_ROWS_HALO_Y]
  set gap_x ""
  set gap_y ""
  foreach macro $macros {
    set box [$macro getBBox]
    foreach row [$block getRows] {
      set r [$row getBBox]
      set overlap_x [expr {[$r xMin] < [$box xMax] && [$r xMax] > [$box xMin]}]
      set overlap_y [expr {[$r yMin] < [$box yMax] && [$r yMax] > [$box yMin]}]
      if {$overlap_x && $overlap_y} {
        set gap 0.0
        set gap_x 0.0
        set gap_y 0.0
      } elseif {$overlap_y} {
        set gap [um [expr {max([$r xMin] - [$box xMax], [$box xMin] - [$r xMax])}]]
        if {$gap_x eq "" || $gap < $gap_x} {
          set gap_x $gap
        }
      } elseif {$overlap_x} {
        set gap [um [expr {max([$r yMin] - [$box yMax], [$box yMin] - [$r yMax])}]]
        if {$gap_y eq "" || $gap < $gap_y} {
          set gap_y $gap
        }
      }
    }
  }
  if {[llength $macros] == 0 || $gap_x eq "" || $gap_y eq ""} {
    error "no macro with rows beside it"
  }
  check_line "keep-outs" "rows $halo_x x $halo_y um clear of macros" \
    [format "%d macros, gaps x %.2f y %.2f um" [llength $macros] $gap_x $gap_y] \
    [expr {$halo_x > 0 && $halo_y > 0 && $gap_x >= $halo_x - 1e-3 && $gap_y >= $halo_y - 1e-3}]
}

# ---------------------------------------------------------------- pins
check_target "pin sides" {
  set wrong_side {}
  set wrong_layer {}
  set counts {west 0 east 0 south 0 north 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    switch -glob $name {
      ig_*    { set want west }
      eg_*    { set want east }
      default { set want south }
    }
    if {$want eq "south" && ![string match {mgmt_*} $name] && ![string match {scan_*} $name] && \
        $name ni {core_clk rst_n}} {
      set want none
    }
    set layers [dict get {west {M4 M6} east {M4 M6} south {M5 M7} none {}} $want]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend wrong_side $name
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          set side west
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
        } elseif {[$box yMax] >= [$die yMax]} {
          set side north
        } else {
          set side inside
        }
        if {$side in {west east south north}} {
          dict incr counts $side
        }
        if {$side ne $want} {
          lappend wrong_side $name
        }
        if {[[$box getTechLayer] getName] ni $layers} {
          lappend wrong_layer $name
        }
      }
    }
  }
  set wrong_side [lsort -unique $wrong_side]
  set wrong_layer [lsort -unique $wrong_layer]
  check_line "pin sides" "ig_ W, eg_ E, clk rst mgmt scan S" \
    "W [dict get $counts west] E [dict get $counts east] S [dict get $counts south] N [dict get $counts north], [llength $wrong_side] astray" \
    [expr {[llength $wrong_side] == 0 && [dict get $counts north] == 0}]
  foreach name [lrange $wrong_side 0 4] {
    puts "    astray: $name"
  }
  check_line "pin layers" "W E on M4 M6, S on M5 M7" "[llength $wrong_layer] on other layers" \
    [expr {[llength $wrong_layer] == 0}]
  foreach name [lrange $wrong_layer 0 4] {
    puts "    off layer: $name"
  }
}

# ---------------------------------------------------------------- macros
# Column 0 is the western one. A macro's pins face the side of its box that
# holds the centre of its signal pins.
check_target "macro orientation" {
  set centres [lsort -unique -integer [lmap macro $macros {lindex [box_centre [$macro getBBox]] 0}]]
  set wrong 0
  set rows {}
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [box_centre $box] x y
    set column [lsearch -exact $centres $x]
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_x [expr {$pin_x + [lindex [box_centre [$iterm getBBox]] 0]}]
      incr pins
    }
    set facing [expr {$pin_x / $pins > $x ? "east" : "west"}]
    if {![regexp -nocase {bank\D*(\d+).*sram\D*(\d+)} [$macro getName] -> bank sram]} {
      error "macro [$macro getName] names no bank and SRAM"
    }
    lappend rows [list $column $y $bank $sram $facing [$macro getName] [$macro getOrient]]
  }
  foreach column {0 1} facing {east west} {
    set stack [lsort -integer -decreasing -index 1 [lsearch -all -inline -index 0 $rows $column]]
    set position 0
    foreach row $stack {
      set ok [expr {[lindex $row 4] eq $facing && [lindex $row 2] == $position && [lindex $row 3] == $column}]
      if {!$ok} {
        incr wrong
      }
      puts [format "    column %d from north %d: %s %s pins %s%s" $column $position [lindex $row 5] \
        [lindex $row 6] [lindex $row 4] [expr {$ok ? "" : "  (wrong)"}]]
      incr position
    }
  }
  check_line "macro orientation" "col 0 pins E, col 1 pins W, bank 0 N" \
    "[llength $macros] macros in [llength $centres] columns, $wrong wrong" \
    [expr {[llength $centres] == 2 && [llength $macros] > 0 && $wrong == 0}]
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from its scan_in port through buffers and inverters,
# from SI to QN of every flop, to its scan_out port.
proc trace_loads {net} {
  set pins {}
  set ports {}
  set inversions {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend ports [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins [list $inst $inverted]
      } elseif {[scan_is_buffer $inst] || [scan_is_inverter $inst]} {
        set next [[scan_output_pin $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [scan_is_inverter $inst]}]]
        }
      }
    }
  }
  return [list $pins $ports]
}

check_target "scan chains" {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_flop_edge $master] eq ""} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
      incr plain
    } else {
      lappend flops $inst
    }
  }

  set chains {}
  set seen [dict create]
  set broken {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set inverted 0
    set end ""
    while {$net ne "NULL"} {
      lassign [trace_loads $net] pins ports
      if {[llength $pins] == 1 && [llength $ports] == 0} {
        lassign [lindex $pins 0] inst flip
        if {[dict exists $seen [$inst getName]]} {
          lappend broken "chain $chain loops at [$inst getName]"
          break
        }
        dict set seen [$inst getName] $chain
        lappend members $inst
        set inverted [expr {$inverted ^ $flip ^ 1}]
        set net [[scan_output_pin $inst] getNet]
      } elseif {[llength $pins] == 0 && [llength $ports] == 1} {
        lassign [lindex $ports 0] port flip
        set inverted [expr {$inverted ^ $flip}]
        set end [$port getName]
        break
      } else {
        lappend broken "chain $chain forks or stops after [llength $members] flops"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at '$end'"
    }
    lappend chains [list $chain $members $inverted]
  }

  set lengths [lmap chain $chains {llength [lindex $chain 1]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check_line "scan chain count" "16, scan_in to scan_out" "[llength $chains], [llength $broken] broken" \
    [expr {[llength $chains] == 16 && [llength $broken] == 0}]
  foreach line [lrange $broken 0 4] {
    puts "    $line"
  }
  check_line "scan chain balance" "lengths within one flop" "$shortest to $longest flops" \
    [expr {$longest - $shortest <= 1 && $shortest > 0}]
  check_line "scan coverage" "every flop on one chain" \
    "[dict size $seen] of [llength $flops] scan, $plain plain" \
    [expr {$plain == 0 && [dict size $seen] == [llength $flops]}]

  set limit [check_setting SCAN_END_MAX_UM]
  set worst_end 0.0
  set worst_start 0.0
  set gated 0
  foreach chain $chains {
    set members [lindex $chain 1]
    if {[llength $members] == 0} {
      continue
    }
    set last [lindex $members end]
    set first [lindex $members 0]
    set worst_end [expr {max($worst_end, [um [expr {[[$last getBBox] yMin] - [$core yMin]}]])}]
    set worst_start [expr {max($worst_start, [um [expr {[[$first getBBox] yMin] - [$core yMin]}]])}]
    if {![scan_from_input_port [scan_root [[$last findITerm CLK] getNet]]]} {
      incr gated
    }
  }
  check_line "scan chain ends" "ungated, within $limit um of south" \
    [format "worst %.2f um, %d gated" $worst_end $gated] \
    [expr {$worst_end <= $limit && $gated == 0}]
  puts [format "%-20s %-38s %-40s %s" "scan chain starts" "near south where possible" \
    [format "worst %.2f um" $worst_start] INFO]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set astray 0
  foreach inst $flops {
    if {[scan_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr astray
    }
  }
  check_line "scan enable" "every SE on scan_en" "$astray elsewhere" [expr {$astray == 0}]

  # The shift simulation reads each chain's length and polarity from here.
  set record [check_setting CHECK_CHAIN_RECORD]
  set stream [open $record]
  gets $stream
  set mismatches 0
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain length inverted
    set traced [lsearch -inline -index 0 $chains $chain]
    if {$traced eq "" || [llength [lindex $traced 1]] != $length || [lindex $traced 2] != $inverted} {
      incr mismatches
    }
    incr rows
  }
  close $stream
  set polarity [join [lmap chain $chains {lindex $chain 2}] ""]
  check_line "scan chain record" "lengths, polarity as traced" "$rows rows, $mismatches differ, inverted $polarity" \
    [expr {$rows == [llength $chains] && $mismatches == 0}]
}

# ---------------------------------------------------------------- routing layers
check_target "signal layers" {
  set low [check_setting MIN_ROUTING_LAYER]
  set high [check_setting MAX_ROUTING_LAYER]
  check_line "signal layers" "M2 to M7" "$low to $high" [expr {$low eq "M2" && $high eq "M7"}]
  set clock [check_setting MIN_CLK_ROUTING_LAYER]
  check_line "clock layers" "M5 to M7" "$clock to $high" [expr {$clock eq "M5" && $high eq "M7"}]
}

# Supply wires are the M1 and M2 rails and the M8 and M9 mesh. Via stacks
# pass the layers between, with the grid generator's fill patches on them,
# and the block's supply pins are on M9.
check_target "supply layers" {
  set wires {}
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
          lappend wires [[$sbox getTechLayer] getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set wires [lsort -unique $wires]
  set pins [lsort -unique $pins]
  check_line "supply layers" "wires M1 M2 M8 M9, pins M9" "wires [join $wires], pins [join $pins]" \
    [expr {$wires eq {M1 M2 M8 M9} && $pins eq {M9}}]
}

# ---------------------------------------------------------------- verdict
if {$check_failures > 0} {
  puts "check_floorplan: $check_failures target(s) failed"
  exit 1
}
if {$check_listed > 0} {
  puts "check_floorplan: every target met but $check_listed, which stand in the pending list"
  exit 0
}
puts "check_floorplan: every target met"
