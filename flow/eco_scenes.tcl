# ============================================================================
# eco_scenes.tcl : ECO session, modes and corners, timing summary
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set modes   $::env(ECO_MODES)
set corners {ss tt ff}

# ============================================================================
# Libraries and database
# ============================================================================

# Every mode is timed at the three corners that sign-off uses. The
# register file has a typical view only, which each corner loads.
set libraries(ss) [concat $::env(WC_NLDM_LIB_FILES) [env_var_or_empty ADDITIONAL_LIBS]]
set libraries(tt) [concat $::env(TC_NLDM_LIB_FILES) [env_var_or_empty ADDITIONAL_LIBS]]
set libraries(ff) [concat $::env(BC_NLDM_LIB_FILES) [env_var_or_empty ADDITIONAL_LIBS]]
foreach file [lsort -unique [concat $libraries(ss) $libraries(tt) $libraries(ff)]] {
  read_liberty $file
}

read_db $results/$::env(ECO_DB)
set block [ord::get_db_block]

# ============================================================================
# Scenes
# ============================================================================

# set_mode creates each mode. Once scenes exist it no longer switches
# between them, and read_sdc -mode relies on it, so each mode's SDC is read
# after set_cmd_scene instead (read_constraints).
set scenes {}
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    lappend scenes ${mode}_$corner
  }
}

# Wire RC applies to the scenes that exist when it is set
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Procedures
# ============================================================================

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# It is read for each scene, since one read_spef annotates only one.
proc read_parasitics {spef args} {
  foreach scene $::scenes {
    read_spef {*}$args -corner $scene $spef
  }
}

# The SDC sets port budgets against the registers' mean clock arrival, so
# it is read once the parasitics are in. The helper that it sources refuses
# a second input delay with a reference pin on a port, and it knows nothing
# of modes: each mode sets its own delays, which replace none of the
# earlier mode's, so each mode starts the helper's record afresh.
proc read_constraints {} {
  set ::clock_tree_built 1
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    foreach sdc $::env(ECO_[string toupper $mode]_SDCS) {
      read_sdc $sdc
    }
  }
}

proc endpoint_count {scene side} {
  llength [find_timing_paths -scenes $scene -path_delay $side -slack_max -1e-3 \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc electrical_count {scene check} {
  tee -quiet -variable text [list report_check_types -scenes $scene $check -violators]
  regexp -all -line {VIOLATED} $text
}

# Worst slack (ps) and violating endpoints of each scene, with its slew,
# capacitance and fanout violators, as report lines
proc timing_summary {title} {
  set lines [list $title [format "  %-10s %9s %6s %9s %6s %6s %6s %6s" \
    scene "setup ps" viol "hold ps" viol slew cap fanout]]
  foreach scene $::scenes {
    set object [sta::find_scene $scene]
    lappend lines [format "  %-10s %9.1f %6d %9.1f %6d %6d %6d %6d" $scene \
      [expr {[sta::worst_slack_scene $object max] * 1e12}] [endpoint_count $scene max] \
      [expr {[sta::worst_slack_scene $object min] * 1e12}] [endpoint_count $scene min] \
      [electrical_count $scene -max_slew] [electrical_count $scene -max_capacitance] \
      [electrical_count $scene -max_fanout]]
  }
  join $lines "\n"
}
