# ============================================================================
# report_place.tcl : placed timing at SS, cell counts and layout picture
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(REPORT_DIR)/place

# ============================================================================
# Timing
# ============================================================================

set rpt $prefix.timing.rpt
tee -file $rpt -quiet "report_wns -digits 1"
tee -file $rpt -append -quiet "report_tns -digits 1"
tee -file $rpt -append -quiet "report_checks -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -format end -digits 1"
tee -file $rpt -append -quiet "report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1"

# Violating endpoints by unit
tee -variable endpoints -quiet "report_checks -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -format end -digits 1"
set by_unit {}
foreach line [split $endpoints "\n"] {
  if {[regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> endpoint slack]} {
    set unit [regsub {\[\d+\]} [lindex [split $endpoint "/"] 0] ""]
    dict incr by_unit $unit
  }
}
set file [open $rpt a]
puts $file "\nViolating endpoints by unit"
dict for {unit count} $by_unit {
  puts $file [format "  %-24s %6d" $unit $count]
}
close $file

# Bank admission is single-cycle by architecture, so its worst slack is
# reported for each bank.
set admit_cells [get_cells -quiet */u_admit/*]
foreach admit [lsort -unique [lmap cell $admit_cells {
    regsub {/u_admit/.*} [get_full_name $cell] {/u_admit}}]] {
  set pins [get_pins -of_objects [get_cells "$admit/*"] -filter "direction == output"]
  set file [open $rpt a]
  puts $file "\nAdmission $admit"
  close $file
  tee -file $rpt -append -quiet "report_checks -path_delay max -through [list $pins] \
    -format end -digits 1"
}

# ============================================================================
# Cells
# ============================================================================

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy]}]
set counts     {cells 0 slvt 0 flops 0 macros 0}
set area       {cells 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[string match "*_SL" [$master getName]]} { dict incr counts slvt }
  if {[$master isSequential]} { dict incr counts flops }
}

set file [open $prefix.cells.rpt w]
puts $file [format "%-26s %12.1f x %.1f um" "die" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $file [format "%-26s %12d" "standard cells" [dict get $counts cells]]
puts $file [format "%-26s %12d" "sequential cells" [dict get $counts flops]]
puts $file [format "%-26s %12d  %.1f %%" "SLVT cells" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $file [format "%-26s %12d" "macros" [dict get $counts macros]]
puts $file [format "%-26s %12.1f %%" "utilization" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]]
close $file

# ============================================================================
# Picture
# ============================================================================

# Cells are drawn by region, with the macros, the M9 straps and the pins.
set file [open $prefix.shapes w]
proc shape {file kind box dbu} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
shape $file die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^g_egress} $name]} {
    set kind egress
  } elseif {[regexp {^g_bank} $name]} {
    set kind bank
  } elseif {[regexp {^(g_ingress|u_group_table)} $name]} {
    set kind ingress
  } else {
    set kind other
  }
  shape $file $kind [$inst getBBox] $dbu
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        shape $file strap $box $dbu
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      shape $file pin $box $dbu
    }
  }
}
close $file

exec klayout -zz -rd shapes=$prefix.shapes -rd image=$prefix.png \
  -r [file join [file dirname [info script]] place_picture.py]
utl::info FLW 741 "Placement reports in $prefix.*"
