# ============================================================================
# read_back_pin_renamed.tcl : abstract with one pin under another name
# ============================================================================
# expects: FAIL, abstract pin ig_side_5 is no port of the block

lassign $argv good_lef good_lib out
file copy -force $good_lib [file join $out ccr_tt.lib]

set stream [open $good_lef]
set text [read $stream]
close $stream

set renamed [regsub -all -line {^(\s*(PIN|END)) ig_side\[5\]$} $text {\1 ig_side_5} text]
if {$renamed != 2} {
  puts "no pin ig_side\[5\] in $good_lef"
  exit 1
}

set stream [open [file join $out ccr.lef] w]
puts -nonewline $stream $text
close $stream
