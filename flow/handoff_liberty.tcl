# ============================================================================
# handoff_liberty.tcl : Liberty timing model of ccr at one corner
# ============================================================================

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_DB)

# Each corner is written in a session of its own with only its libraries.
# With several corners loaded, the model takes the slow clock-to-output at
# every corner, which hides hold at the top.
set libraries $::env(HANDOFF_LIBS)
if {[llength $libraries] < 2} {
  fail "no Liberty files for corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]] == 0} {
  fail "no Liberty view of the SRAM for corner $corner"
}

# ============================================================================
# Constraints
# ============================================================================

# The model is written without driving cells on the inputs, because
# write_timing_model counts the clock port's driver into every arc (about
# 15 ps at FF and 40 ps at SS after the tree), and the top then reads hold
# from the block as easier than flat timing. The stand-alone SDC of the mode
# is read from a copy without its set_driving_cell lines.
set ::ccr_corner $corner
set copies [file join $::env(HANDOFF_WORK) $corner]
file mkdir $copies

foreach sdc $::env(HANDOFF_SDCS) {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream

  set copy [file join $copies [file tail $sdc]]
  set stream [open $copy w]
  puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $stream
  read_sdc $copy
}

# ============================================================================
# Parasitics
# ============================================================================

# The SPEF is read after the constraints, because a port load set after it
# is timed wrongly until the SPEF is read again. The placement estimate is
# only for trying the script on a database before routing.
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

# ============================================================================
# Checks
# ============================================================================

# propagated clock, no input drivers
if {![get_property [get_clocks core_clk] is_propagated]} {
  fail "core_clk is not propagated"
}

set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0} {
    lappend driven [get_full_name $port]
  }
}
if {[llength $driven] > 0} {
  fail "[llength $driven] inputs keep a driver, [lindex $driven 0] first"
}

# ============================================================================
# Timing model
# ============================================================================

# write_timing_model sets the SDC's derates aside, so the top applies its
# own on-chip variation. The SRAM's 10% has nothing to act on, since every
# port is registered away from the SRAMs.
set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name ccr_$corner -cell_name ccr $liberty

set stream [open $liberty]
set model [read $stream]
close $stream
foreach word {{cell ("ccr")} setup_rising hold_rising rising_edge max_clock_tree_path} {
  if {[string first $word $model] < 0} {
    fail "no $word in $liberty"
  }
}

# ============================================================================
# Output tables
# ============================================================================

# write_timing_model takes the load of an output at its driver and leaves
# out the wire from the driver to the pin, which left clock to output up to
# 21.9 ps early at SS in run pass-3. Each output's delay and transition
# tables are measured again at every load of the template, with the SPEF
# read after each load, since a load set after the SPEF is timed wrongly
# until it is read again.
if {![regexp {lu_table_template\(template_1\) \{\s+variable_1 : total_output_net_capacitance;\s+index_1\("([^"]+)"\);} \
        $model -> index]} {
  fail "no load template in $liberty"
}
set loads [lmap value [split $index ,] {string trim $value}]

unset_timing_derate
set_clock_uncertainty 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set_output_delay 0 -clock core_clk [get_ports $outputs]

set measured [dict create]
foreach load $loads {
  set_load $load [get_ports $outputs]
  if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
    read_spef $::env(HANDOFF_SPEF)
  } else {
    estimate_parasitics -placement
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set slack [get_property [get_ports $port] slack_max_$edge]
      set slew  [get_property [get_ports $port] slew_max_$edge]
      if {$slack eq "INF"} {
        fail "$port has no $edge path at $load fF"
      }
      dict lappend measured "$port cell_$edge" [format %.5f [expr {$period - $slack}]]
      dict lappend measured "$port ${edge}_transition" [format %.5f $slew]
    }
  }
}

set replaced 0
foreach port $outputs {
  set start [string first "pin(\"$port\")" $model]
  set end   [string first "pin(" $model [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $model]
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set key [expr {[string match cell_* $table] ? "$port cell_$edge" : "$port ${edge}_transition"}]
    set pattern [format {%s\(template_1\) \{\s+index_1\("[^"]+"\);\s+values\("([^"]+)"\)} $table]
    if {$start < 0 || ![regexp -indices -start $start $pattern $model -> values] || [lindex $values 0] > $end} {
      fail "no $table table of $port in $liberty"
    }
    set model [string replace $model {*}$values [join [dict get $measured $key] ,]]
    set end [string first "pin(" $model [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $model]
    }
    incr replaced
  }
}
if {$replaced != 4 * [llength $outputs]} {
  fail "$replaced output tables replaced in $liberty"
}

set stream [open $liberty w]
puts $stream "/* [file tail $liberty] : generated by make handoff from the routed ccr, not edited by hand */"
puts -nonewline $stream $model
close $stream
puts "handoff: [file tail $liberty] written for corner $corner, [llength $outputs] outputs measured at [llength $loads] loads"
