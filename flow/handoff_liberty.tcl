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
# from the block as easier than flat timing. Each SDC is read from a copy
# without its set_driving_cell lines, made here at run time, since the
# committed files key the flow's stages.
set ::clock_tree_built 1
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
write_timing_model -library_name ccr_$corner -cell_name ccr $::env(HANDOFF_LIBERTY)

set stream [open $::env(HANDOFF_LIBERTY)]
set model [read $stream]
close $stream
foreach word {{cell ("ccr")} setup_rising hold_rising rising_edge max_clock_tree_path} {
  if {[string first $word $model] < 0} {
    fail "no $word in $::env(HANDOFF_LIBERTY)"
  }
}
puts "handoff: [file tail $::env(HANDOFF_LIBERTY)] written for corner $corner"
