# ============================================================================
# cts_pre.tcl : clock wire estimate, SRAM clock pins off the clock net
# ============================================================================

# The tree's trunk is routed on M5 up and down and M6 across, and the builder
# spaces its buffers by this estimate. Against pass-3's extraction it put the
# registers' mean arrival 13.8 ps late at SS, where M5 alone gave 18.5 ps.
set_wire_rc -clock -layers {M5 M6}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their pins join the register tree afterwards, each
# on a leaf buffer of its own (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 731 "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 732 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
