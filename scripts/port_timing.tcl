# ============================================================================
# port_timing.tcl : port timing of the routed block at one corner
# ============================================================================

proc fail {message} {
  puts "port-timing: FAIL, $message"
  exit 1
}

foreach name {PORT_TIMING_DB PORT_TIMING_SPEF PORT_TIMING_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "could not run, missing $::env($name)"
  }
}
set corner $::env(PORT_TIMING_CORNER)
set load   $::env(PORT_TIMING_LOAD_FF)

read_db $::env(PORT_TIMING_DB)
foreach library $::env(PORT_TIMING_LIBS) {
  read_liberty $library
}

# ============================================================================
# Constraints of the views
# ============================================================================

# The functional SDC as handed off, without driving cells. The Liberty views
# leave out derates and uncertainty and count every port from the edge at
# the pin of core_clk, so the block is timed the same way here.
set ::ccr_corner $corner
set stream [open $::env(PORT_TIMING_SDC)]
set lines [split [read $stream] \n]
close $stream
set copy [file join $::env(PORT_TIMING_WORK) [file tail $::env(PORT_TIMING_SDC)]]
set stream [open $copy w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream
read_sdc $copy

set clock [get_clocks core_clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
unset_timing_derate

set inputs  [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] core_clk]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set_input_delay  0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [get_ports $outputs]
set_load $load [get_ports $outputs]

# A load set after the SPEF is timed wrongly until it is read again.
read_spef $::env(PORT_TIMING_SPEF)

# ============================================================================
# Ports
# ============================================================================

# Each figure is the worst path of one data edge at the port: the setup and
# hold that the port needs against the edge at core_clk, and the clock to
# output at the load above. Vertex slacks come from one timing update. A
# port that case analysis holds has no timing, and one that no path leaves
# or reaches reads INF or 0, which only a path search tells from a slack.
proc port_slack {port side edge} {
  if {[sta::pin_sim_logic_value [sta::find_pin $port]] ne "X"} {
    return ""
  }
  set slack [get_property [get_ports $port] slack_${side}_$edge]
  if {$slack eq "INF" || $slack == 0} {
    set slack [path_slack $port $side $edge]
  }
  return $slack
}

proc path_slack {port side edge} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
  set ends [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
lappend rows "period [format %.1f $period]"
lappend rows [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports "port [$term getName] [string tolower [$term getIoType]]"
  }
}
lappend rows {*}[lsort -dictionary $ports]

set measured 0
foreach port $inputs {
  foreach edge {rise fall} {
    set setup [port_slack $port max $edge]
    set hold  [port_slack $port min $edge]
    lappend rows "$port setup $edge [figure [expr {$setup eq {} ? {} : $period - $setup}]]"
    lappend rows "$port hold $edge [figure [expr {$hold eq {} ? {} : -$hold}]]"
    incr measured [expr {($setup ne {}) + ($hold ne {})}]
  }
}
foreach port $outputs {
  foreach edge {rise fall} {
    set slack [port_slack $port max $edge]
    lappend rows "$port clock_to_output $edge [figure [expr {$slack eq {} ? {} : $period - $slack}]]"
    incr measured [expr {$slack ne {}}]
  }
}
if {$measured == 0} {
  fail "no timed path at any port"
}

# Every 40th port is timed again by a path search, which must agree with
# its vertex slacks.
set index 0
foreach port [concat $inputs $outputs] {
  if {[incr index] % 40 != 1} {
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set vertex [port_slack $port $side $edge]
      set path [path_slack $port $side $edge]
      if {($vertex eq "") != ($path eq "") || ($path ne "" && abs($vertex - $path) > 0.01)} {
        fail "$port $side $edge: vertex slack '$vertex', path slack '$path'"
      }
    }
  }
}

set stream [open $::env(PORT_TIMING_REPORT) w]
puts $stream "# port timing of ccr, [file tail $::env(PORT_TIMING_DB)], corner $corner, load $load fF, ps"
puts $stream [join $rows \n]
close $stream
puts "port-timing: $measured figures at corner $corner in [file tail $::env(PORT_TIMING_REPORT)]"
