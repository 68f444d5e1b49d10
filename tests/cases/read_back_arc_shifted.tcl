# ============================================================================
# read_back_arc_shifted.tcl : one setup arc of the Liberty view 20 ps late
# ============================================================================
# expects: FAIL ig_data\[37\] setup rise: view
# expects: worst setup 20\.0[0-9],

lassign $argv good_lef good_lib out
file copy -force $good_lef [file join $out ccr.lef]

set stream [open $good_lib]
set text [read $stream]
close $stream

set start [string first {pin("ig_data[37]")} $text]
set arc   [string first {timing_type : setup_rising;} $text $start]
set end   [string first {pin(} $text [expr {$start + 1}]]
if {$start < 0 || $arc < 0 || $arc > $end ||
    ![regexp -indices -start $arc {rise_constraint\(scalar\) \{\s+values\("(-?[0-9.]+)"\)} $text -> value]} {
  puts "no setup arc of ig_data\[37\] in $good_lib"
  exit 1
}
set shifted [format %.5f [expr {[string range $text {*}$value] + 20.0}]]
set text [string replace $text {*}$value $shifted]

set stream [open [file join $out ccr_tt.lib] w]
puts -nonewline $stream $text
close $stream
