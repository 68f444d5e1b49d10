# ============================================================================
# scan_cells.tcl : liberty queries for flip-flops and scan twins
# ============================================================================

# ---------------------------------------------------------------- liberty queries
# Clock edge of an edge-triggered standard-cell flip-flop ("rise" or "fall"), or "" for any
# other cell. A latch has an arc from its data pin, and a clock gate's output
# follows both clock edges, so neither passes.
proc scan_flop_edge {master} {
  set name [$master getName]
  if {![info exists ::scan_flop_edges($name)]} {
    set ::scan_flop_edges($name) [scan_flop_edge_of $master]
  }
  return $::scan_flop_edges($name)
}

proc scan_flop_edge_of {master} {
  if {[$master getType] ne "CORE"} {
    return ""
  }
  set cells [get_lib_cells -quiet */[$master getName]]
  if {[llength $cells] == 0} {
    return ""
  }
  set clocks {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks [get_name $pin]
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_name $pin]
    }
  }
  if {[llength $clocks] != 1 || [llength $outputs] == 0} {
    return ""
  }
  set edges {}
  foreach arc_set [[sta::find_liberty_cell [$master getName]] timing_arc_sets] {
    if {[lsearch -exact $outputs [[$arc_set to] name]] < 0} {
      continue
    }
    if {[[$arc_set from] name] ne [lindex $clocks 0]} {
      return ""
    }
    foreach arc [$arc_set timing_arcs] {
      lappend edges [$arc from_edge_name]
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    return ""
  }
  return [lindex $edges 0]
}

proc scan_signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc scan_drive_resistance {master} {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  set total 0.0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set total [expr {$total + [get_property $pin drive_resistance]}]
    }
  }
  return $total
}

# The twin comes from the same library (so the same Vt), has the flop's own
# pins plus SE and SI, clocks on the same edge, and drives closest to it.
proc scan_twin {master} {
  set edge [scan_flop_edge $master]
  set wanted [lsort [concat [scan_signal_pins $master] SE SI]]
  set drive [scan_drive_resistance $master]
  set best ""
  set best_gap 0.0
  foreach candidate [[$master getLib] getMasters] {
    if {[scan_signal_pins $candidate] ne $wanted} {
      continue
    }
    if {[scan_flop_edge $candidate] ne $edge} {
      continue
    }
    set gap [expr {abs([scan_drive_resistance $candidate] - $drive)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

# ---------------------------------------------------------------- netlist walks
proc scan_lib_cell {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::scan_lib_cells($name)]} {
    set ::scan_lib_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $::scan_lib_cells($name)
}

proc scan_is_buffer {inst} {
  set cell [scan_lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc scan_is_inverter {inst} {
  set cell [scan_lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net that a pin's net is buffered from: walk back through buffers to the
# first net that a port or any other cell drives.
proc scan_root {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set net [[scan_input_pin [$driver getInst]] getNet]
  }
  return $net
}

proc scan_from_input_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc scan_is_tie {inst} {
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] ne "OUTPUT"} {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs == 1}]
}

# Whether a net reaches an output port, directly or through buffers and
# inverters.
proc scan_drives_port {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([scan_is_buffer $inst] || [scan_is_inverter $inst])} {
        lappend queue [[scan_output_pin $inst] getNet]
      }
    }
  }
  return 0
}
