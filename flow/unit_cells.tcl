#!/usr/bin/env tclsh
# ============================================================================
# unit_cells.tcl : cell count per unit from the synthesis statistic
# ============================================================================

lassign $argv stat_file report_file

set file [open $stat_file]
set text [read $file]
close $file

# Hierarchical synthesis keeps one module per instance, named after its path
# (ccr_bank$ccr.g_bank[0].u_bank), so each module's own cells are summed into
# the unit below the top that holds it.
set module ""
foreach line [split $text "\n"] {
  if {[string match "=== design hierarchy ===*" $line]} {
    break
  }
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    set path [lindex [split $module "\$"] end]
    set parts [split $path "."]
    if {[llength $parts] < 2} {
      set instance top
    } elseif {[string match "g_*" [lindex $parts 1]]} {
      set instance [join [lrange $parts 1 2] "."]
    } else {
      set instance [lindex $parts 1]
    }
    continue
  }
  if {$module eq "" || ![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeregfile_\S+)$} $line -> count cell]} {
    continue
  }
  dict incr cells $instance $count
  if {[string match "DFF*" $cell]} { dict incr flops $instance $count }
  if {[string match "BUF*" $cell]} { dict incr buffers $instance $count }
  if {[string match "*_SL" $cell]} { dict incr slvt $instance $count }
}

# Copies of one unit share a line
set units {}
dict for {instance count} $cells {
  set unit [regsub {\[\d+\]} $instance ""]
  dict lappend units $unit $instance
}

set out [open $report_file w]
puts $out [format "%-20s %6s %10s %10s %10s %10s %8s" \
  Unit Copies Cells Flops Buffers SLVT "Per copy"]
set total {cells 0 flops 0 buffers 0 slvt 0}
foreach unit [lsort [dict keys $units]] {
  set sums {cells 0 flops 0 buffers 0 slvt 0}
  foreach instance [dict get $units $unit] {
    foreach kind {cells flops buffers slvt} {
      set value [expr {[dict exists [set $kind] $instance] ? [dict get [set $kind] $instance] : 0}]
      dict incr sums $kind $value
      dict incr total $kind $value
    }
  }
  set copies [llength [dict get $units $unit]]
  puts $out [format "%-20s %6d %10d %10d %10d %10d %8d" $unit $copies \
    [dict get $sums cells] [dict get $sums flops] [dict get $sums buffers] \
    [dict get $sums slvt] [expr {[dict get $sums cells] / $copies}]]
}
puts $out [format "%-20s %6s %10d %10d %10d %10d" total "" [dict get $total cells] \
  [dict get $total flops] [dict get $total buffers] [dict get $total slvt]]
close $out
