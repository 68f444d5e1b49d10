# ============================================================================
# eco.tcl : slew, hold and setup repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] eco_scenes.tcl]

set start [clock seconds]

set hold_margin      $::env(ECO_HOLD_MARGIN)
set setup_margin     $::env(ECO_SETUP_MARGIN)
set setup_iterations $::env(ECO_SETUP_ITERATIONS)
set setup_tns        $::env(ECO_SETUP_TNS)
set delay_cell       $::env(ECO_DELAY_CELL)
set delay_rounds     $::env(ECO_DELAY_ROUNDS)

# The parasitics extracted by eco_report.tcl from this same database. Six
# scenes of full networks come on top of the router's own memory (22 to
# 26 GB in pass-3), so each net is kept as its reduced model, which read
# the trial's worst setup 0.3 ps apart and its hold the same.
read_parasitics $results/5_4_eco_before.spef -reduce
read_constraints

# ============================================================================
# Procedures
# ============================================================================

# Hold endpoints short of the margin in any scene
proc hold_endpoints {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  lsort -unique $names
}

# A master's outline and pin shapes. Threshold flavours of one cell share
# them, so a threshold swap leaves the routes as they are.
proc master_shape {master} {
  if {![info exists ::master_shapes([$master getName])]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::master_shapes([$master getName]) [lsort $shape]
  }
  return $::master_shapes([$master getName])
}

# Each connected pin with its instance's place, orientation and shape. A
# net whose signature changes has lost or gained a pin, or has a pin that
# moved or changed shape, and is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc terminal_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# Wires off, and a global route for each net. Every other net keeps its
# guides: the router rips up untouched neighbours to clear its markers, and
# with their guides taken off, three of them were left unrouted on the trial.
proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -end_incremental -verbose
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers

set masters {}
set signatures {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

global_route -start_incremental

# Unchanged nets keep their extracted parasitics, and a new or changed net
# takes the estimate from its placement. On a routed design repair_timing
# switches to the router's parasitics, whose buffering stopped on the trial
# with a global route that reached one of a net's two pins (RSZ-0074), so
# the design reads as unrouted until the repairs are done.
est::set_parasitics_src placement
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}

# Slew and capacitance first
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Setup is repaired by threshold swaps alone, which keep every route. On a
# first routing of the trial design, sizing and pin swaps took its worst
# path from -20.3 to -40.8 ps instead, as each changed net passed from
# extracted to estimated parasitics. Hold is repaired again after the swaps.
if {$setup_iterations > 0} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns $setup_tns \
    -max_iterations $setup_iterations -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# ============================================================================
# Leftover hold endpoints
# ============================================================================

# repair_timing can stop with endpoints still short (RSZ-0064). Each gets a
# delay cell in front of its pin, one a round, while setup at that pin keeps
# its margin. A cell that costs setup is taken out again, and its endpoint
# is left.
set delay_cells 0
set left {}
for {set round 1} {$round <= $delay_rounds} {incr round} {
  set inserted 0
  foreach name [hold_endpoints $hold_margin] {
    if {$name in $left} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    if {[get_property $pin slack_max] < $setup_margin} {
      # remove_buffers strips every buffer when it matches nothing
      set cell [get_cells -quiet [get_full_name $buffer]]
      if {[llength $cell] != 1} {
        utl::error FLW 769 "Delay cell at $name not found"
      }
      remove_buffers $cell
      lappend left $name
    } else {
      incr inserted
      incr delay_cells
    }
  }
  if {$inserted == 0} break
}

rename design_is_routed {}
rename eco_design_is_routed design_is_routed
utl::info FLW 761 "$delay_cells delay cells on leftover hold endpoints"
if {[llength $left] > 0} {
  utl::warn FLW 768 "[llength $left] hold endpoints left for setup: [lrange $left 0 19]"
}

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells move: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Changed cells
# ============================================================================

set classes {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    regsub {_?[0-9]+$} $name {} class
    dict incr classes "$class [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# ============================================================================
# Routing
# ============================================================================

# A net with one terminal needs no route
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[terminal_count $net] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  lappend touched $net
}
utl::info FLW 762 "[llength $touched] nets to route again"

# The router picks its pin access for each group of abutting cells in a row
# at once. A cell that the ECO adds, resizes or moves can change the access
# of its neighbours in the group, and an unchanged net whose wire ends on
# the old access then stops the router with DRT-1231 (closing-2, twice on
# one scan-enable pin beside new cells). A router run that stops so has
# already taken every wire off, so the next attempt in the session routes
# the whole block from the start (closing-2: 133,586 violations after its
# first pass, as many as the route stage's). The nets of every cell in a
# group with a changed cell are therefore routed again from the start.
proc group_nets {block masters locations} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set groups 0
  set nets {}
  dict for {y cells} $rows {
    set group {}
    set changed 0
    set right -1
    foreach cell [concat [lsort -integer -index 0 $cells] [list {-1 -1 {}}]] {
      lassign $cell left cell_right inst
      if {$inst eq "" || $left > $right} {
        if {$changed} {
          incr groups
          foreach member $group {
            foreach iterm [$member getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
              }
            }
          }
        }
        set group {}
        set changed 0
      }
      if {$inst eq ""} break
      lappend group $inst
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
          [dict get $locations $name] ne [$inst getLocation]} {
        set changed 1
      }
      set right [expr {max($right, $cell_right)}]
    }
  }
  list $groups [dict values $nets]
}

set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
lassign [group_nets $block $masters $locations] groups group_nets
set neighbours 0
foreach net $group_nets {
  if {[dict exists $touched_names [$net getName]] || [terminal_count $net] < 2} continue
  lappend touched $net
  dict set touched_names [$net getName] 1
  incr neighbours
}
utl::info FLW 770 "$neighbours more nets of unchanged cells in $groups groups with a changed cell"

# Nets that an earlier session of this ECO named in DRT-1231
set access_file $reports/5_4_eco_access_nets.txt
if {[file readable $access_file]} {
  set channel [open $access_file]
  set names [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 771 "$access_file names net $name, which the database does not have"
    }
    if {![dict exists $touched_names $name]} {
      lappend touched $net
      dict set touched_names $name 1
      incr added
    }
  }
  utl::info FLW 772 "$added more nets named in DRT-1231 by an earlier session"
}
reroute $touched

# The route stage's arguments
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A router run on a routed block can stop on a pin without an access point
# (DRT-1231). Its wires are then gone, so the session does not try again:
# it adds the pins' nets to a list and stops, and the make recipe starts the
# session once more, which routes those nets again from the start. The
# error that the router returns names only the message; the pins are read
# from this session's log, where the router wrote them.
proc access_pin_nets {block} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file readable $log]} {
    utl::error FLW 766 "DRT-1231 without a readable log $log to name its pins"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set nets {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $name]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 767 "DRT-1231 names pin $name, which the database does not have"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  lsort -unique $nets
}

if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach name [access_pin_nets $block] {
    if {![dict exists $touched_names $name]} {
      lappend nets $name
    }
  }
  if {[llength $nets] == 0} {
    error "$message: no new net to route again"
  }
  set channel [open $access_file a]
  puts $channel [join $nets "\n"]
  close $channel
  utl::error FLW 763 "DRT-1231 on [llength $nets] nets not routed again, listed in $access_file for the next session"
}

# Diodes for antenna violations on the new routes
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_4_eco_antennas.log
if {![design_is_routed -verbose]} {
  utl::error FLW 765 "The ECO left nets unrouted"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 764 "The ECO's routing ended with $violations violations, see $reports/5_4_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Record
# ============================================================================

set lines [list "Cells added, by name and master:"]
dict for {class count} $classes {
  lappend lines [format "  %-40s %6d" $class $count]
}
lappend lines [format "  %-40s %6d" "resized" $resized] [format "  %-40s %6d" "removed" $removed] \
  "" "Nets routed again: [llength $touched]" "Hold endpoints left for setup: [llength $left]" \
  "Session time: [expr {[clock seconds] - $start}] s"
utl::report [join $lines "\n"]
set file [open $reports/5_4_eco.rpt w]
puts $file [join $lines "\n"]
close $file

write_db $results/5_4_eco.odb
