# ============================================================================
# handoff_layout.tcl : abstract LEF and netlist of the routed block
# ============================================================================

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ============================================================================
# Abstract LEF
# ============================================================================

write_abstract_lef $::env(HANDOFF_LEF)

set stream [open $::env(HANDOFF_LEF)]
set lef [read $stream]
close $stream

set lef_pins    [regexp -all -line {^\s*PIN \S+\s*$} $lef]
set block_terms [llength [$block getBTerms]]
if {$lef_pins != $block_terms} {
  fail "$lef_pins pins in $::env(HANDOFF_LEF), $block_terms in the block"
}

# The block is fed only through its M9 straps, so both supplies must come
# out as M9 pins of the abstract.
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "PIN $net\\s+DIRECTION \\S+ ;\\s+USE $use ;\\s+PORT\\s+LAYER M9 ;\\s+RECT" $lef]} {
    fail "$net has no M9 $use pin in $::env(HANDOFF_LEF)"
  }
}
puts "handoff: abstract with $lef_pins pins, supplies on M9"

# ============================================================================
# Netlist
# ============================================================================

# Fill, decap and tap cells have no function and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
if {$removed == 0} {
  fail "no fill, decap or tap cell in [file tail $::env(HANDOFF_DB)]"
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

set stream [open $::env(HANDOFF_NETLIST)]
set netlist [read $stream]
close $stream
if {![regexp -line {^module ccr\M} $netlist]} {
  fail "no module ccr in $::env(HANDOFF_NETLIST)"
}
puts "handoff: netlist without $removed physical-only cells"
