# ============================================================================
# clock_tree.tcl : tree shape, insertion delay, spread, gates, SRAM leaves
# ============================================================================

# One corner a run, with the final parasitics, as sign-off reads them: with
# both corners loaded, arrivals mix the slow and fast delays.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach sdc $::env(CHECK_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
set corner $::env(CHECK_CORNER)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set root     [$block findNet core_clk]
set failures {}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# ============================================================================
# Tree shape
# ============================================================================

# One tree: the pin drives a single root buffer, which branches at once. A
# chain of buffers below the pin delays every register alike and is the
# builder's padding between separate trees.
set top [clock_loads $root]
if {[llength $top] != 1 || ![is_buffer [lindex $top 0]]} {
  lappend failures "tree: core_clk drives [llength $top] cells, one root buffer expected"
} else {
  set chain 0
  set net [[[lindex $top 0] findITerm Y] getNet]
  while {1} {
    set loads [clock_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} break
    incr chain
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  if {$chain > 0} {
    lappend failures "tree: $chain buffers in a chain below the root buffer before the first branch"
  }
}

# ============================================================================
# Clock gates
# ============================================================================

# Each gate lies beside the registers it clocks, within the limit of their
# centre of gravity.
set gate_limit $::env(CLOCK_GATE_DISTANCE_UM)
set gate_worst 0.0
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  set xs {}
  set ys {}
  set queue [clock_loads [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue load]
    if {[is_buffer $load]} {
      lappend queue {*}[clock_loads [[$load findITerm Y] getNet]]
    } elseif {[$load findITerm CLK] ne "NULL"} {
      lassign [[$load findITerm CLK] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    lappend failures "gate: [$inst getName] clocks no register"
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set distance [expr {(abs($x - [tcl::mathop::+ {*}$xs] / double([llength $xs])) \
                     + abs($y - [tcl::mathop::+ {*}$ys] / double([llength $ys]))) / $dbu}]
  set gate_worst [expr {max($gate_worst, $distance)}]
  if {$distance > $gate_limit} {
    lappend failures [format "gate: [$inst getName] lies %.1f um from its registers' centre, limit %.1f um" \
      $distance $gate_limit]
  }
}

# ============================================================================
# SRAM leaf drivers
# ============================================================================

# Each SRAM clock pin is the only sink of a buffer whose path up to core_clk
# passes no clock gate.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set name  "[$inst getName]/$pin"
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    lappend sram_pins $name
    if {$net eq "NULL"} {
      lappend failures "sram: $name has no clock net"
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      lappend failures "sram: $name is not driven by a buffer"
      continue
    }
    if {$sinks != 1} {
      lappend failures "sram: $name shares its leaf net [$net getName] with [expr {$sinks - 1}] other sinks"
    }
    set up [[[$driver getInst] findITerm A] getNet]
    while {$up ne "NULL" && $up ne $root} {
      set next [$up getFirstOutput]
      if {$next eq "NULL" || ![is_buffer [$next getInst]]} {
        lappend failures "sram: $name is fed through [expr {$next eq "NULL" ? "no driver" : [[$next getInst] getName]}]"
        break
      }
      set up [[[$next getInst] findITerm A] getNet]
    }
  }
}
if {[llength $sram_pins] != 16} {
  lappend failures "sram: [llength $sram_pins] SRAM clock pins found, 16 expected"
}

# ============================================================================
# Arrivals per corner
# ============================================================================

set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"]
if {[llength $register_pins] == 0} {
  lappend failures "clock: no register clock pins"
}

set figures {}
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-6s %-10s %8s %8s %8s %8s" corner sinks min mean max spread]
set arrivals {}
set missing 0
foreach pin $register_pins {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match *INF* $arrival]} {
    incr missing
    continue
  }
  lappend arrivals $arrival
}
if {$missing} {
  lappend failures "clock: $missing register clock pins have no arrival at $corner"
}
set sram_arrivals {}
foreach name $sram_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || [string match *INF* $arrival]} {
    lappend failures "clock: $name has no arrival at $corner"
    continue
  }
  lappend sram_arrivals $arrival
}
foreach {label values} [list registers $arrivals srams $sram_arrivals] {
  if {[llength $values] == 0} continue
  set sorted [lsort -real $values]
  set low    [lindex $sorted 0]
  set high   [lindex $sorted end]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f   (%d pins, ps)" $corner $label \
    $low $mean $high [expr {$high - $low}] [llength $values]]
  dict set figures $label [list $low $mean $high]
}
puts $report [format "%-6s %-10s %8.1f um worst of %d gates" $corner gates $gate_worst $gate_count]
close $report
puts [read [open $::env(CHECK_REPORT)]]

# The specification's targets for this corner
if {[dict exists $figures registers]} {
  lassign [dict get $figures registers] low mean high
  set insertion_limit $::env(CLOCK_INSERTION_PS)
  set spread_limit    $::env(CLOCK_SPREAD_PS)
  if {$high > $insertion_limit} {
    lappend failures [format "clock: insertion delay %.1f ps at %s, limit %.1f ps" $high $corner $insertion_limit]
  }
  if {$high - $low > $spread_limit} {
    lappend failures [format "clock: registers spread over %.1f ps at %s, limit %.1f ps" \
      [expr {$high - $low}] $corner $spread_limit]
  }
}

# The SRAMs are clocked within the registers' spread, or their hold budget
# (about two buffers an input) no longer holds.
if {[dict exists $figures srams] && [dict exists $figures registers]} {
  lassign [dict get $figures registers] low mean high
  lassign [dict get $figures srams] sram_low sram_mean sram_high
  if {$sram_low < $low || $sram_high > $high} {
    lappend failures [format "clock: SRAM arrivals %.1f to %.1f ps lie outside the registers' %.1f to %.1f ps at %s" \
      $sram_low $sram_high $low $high $corner]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "CLOCK TREE FAIL [llength $failures] problems"
  exit 1
}
puts "CLOCK TREE PASS"
