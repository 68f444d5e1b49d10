# ============================================================================
# read_back_arc_dropped.tcl : Liberty view without one clock-to-output arc
# ============================================================================
# expects: FAIL eg_valid\[3\] clock_to_output rise: view none
# expects: FAIL eg_valid\[3\] clock_to_output fall: view none

lassign $argv good_lef good_lib out
file copy -force $good_lef [file join $out ccr.lef]

set stream [open $good_lib]
set text [read $stream]
close $stream

# The pin keeps its direction and capacitance, and loses its timing group.
set start [string first {pin("eg_valid[3]")} $text]
set group [string first {timing()} $text $start]
set end   [string first {pin(} $text [expr {$start + 1}]]
if {$start < 0 || $group < 0 || $group > $end} {
  puts "no timing group of eg_valid\[3\] in $good_lib"
  exit 1
}
set depth 0
for {set index [string first "\{" $text $group]} {$index < $end} {incr index} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set text [string replace $text $group $index ""]

set stream [open [file join $out ccr_tt.lib] w]
puts -nonewline $stream $text
close $stream
