# ============================================================================
# eco_report.tcl : extraction, timing and checker markers around the ECO
# ============================================================================

source [file join [file dirname [info script]] eco_scenes.tcl]

set step $::env(ECO_STEP)

# Router checker markers as type, layer and box
proc drc_markers {file} {
  set markers {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    regexp {violation type: (.*)} $line -> type
    if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $type $layer $box]
    }
  }
  close $channel
  lsort $markers
}

# ============================================================================
# Checker
# ============================================================================

# The checker runs ahead of extraction, because OpenRCX rewrites the wires
# in the session and drops the router's patches: the routed database of run
# eco-trial read 4 markers before extraction and 5,341 after it. For the
# same reason the ECO session reads this step's SPEF instead of extracting.
drt::check_drc -output_file $reports/5_4_eco_drc_$step.rpt
set markers [drc_markers $reports/5_4_eco_drc_$step.rpt]

# ============================================================================
# Timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_$step.spef
read_parasitics $results/5_4_eco_$step.spef
read_constraints

set report [timing_summary "$::env(ECO_DB), extracted, $step the ECO"]
append report "\n\nRouter checker markers: [llength $markers]\n"
utl::report $report
set file [open $reports/5_4_eco_$step.rpt w]
puts -nonewline $file $report
close $file

# ============================================================================
# Comparison
# ============================================================================

# The checker reads a few markers in the route stage's own database, where
# the router had counted none. They are listed apart from those after the
# ECO; the router's own count decides the ECO's routing (eco.tcl).
if {$step eq "after"} {
  set earlier [drc_markers $reports/5_4_eco_drc_before.rpt]
  set added 0
  foreach marker $markers {
    if {$marker ni $earlier} {
      incr added
    }
  }
  set channel [open $reports/5_4_eco_before.rpt]
  utl::report [read $channel]
  close $channel
  utl::report $report
  utl::report "Checker markers: [llength $earlier] before, [llength $markers] after, $added of them new"
}
