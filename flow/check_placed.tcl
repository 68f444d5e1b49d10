# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# Each mode's committed SDC is read as sign-off reads it, functional mode
# last, and any object that it names and the design lacks fails the run.
foreach sdc $::env(CHECK_SDCS) {
  tee -variable sdc_log "read_sdc $sdc"
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+} $line]} {
      lappend failures "constraint: [file tail $sdc]: $line"
    }
  }

  tee -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks"
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "timing: [file tail $sdc]: $line"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "macro: the design holds no SRAM"
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Cells from global placement lie off their rows, so they are legalized in
# this session, which writes nothing back, before the grid is traced.
if {[catch {detailed_placement} message]} {
  lappend failures "placement: legalization failed: $message"
}
foreach net_name {VDD VSS} {
  set report $::env(REPORTS_DIR)/[file rootname $::env(CHECK_DB)]_grid_$net_name.rpt
  if {[catch {check_power_grid -net $net_name -error_file $report} message]} {
    lappend failures "supply: $net_name grid is not connected ($message, see $report)"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 731 "[llength $failures] flow checks failed on $::env(CHECK_DB)"
}
utl::info FLW 732 "Flow checks passed on $::env(CHECK_DB)"
