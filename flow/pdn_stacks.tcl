# ============================================================================
# pdn_stacks.tcl : keep every other SRAM supply stack
# ============================================================================

# pdngen stacks a via from every M4 supply stripe of an SRAM up to the M9
# strap above it. Each stack blocks M6 tracks over the macro, and east-west
# signals cross a column only on M6, so the stacks on every other stripe of
# each net are removed with their fill.
set block [ord::get_db_block]

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set removed 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]

    # Stripe centres of this macro and net, from their M4 to M5 cuts. A stack
    # that also meets an M8 strap stays.
    set shapes {}
    set centres {}
    set crossings {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" &&
            [[$box getTechLayer] getName] eq "M8"} {
          lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax]} continue
        if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend shapes [list $centre $box]
        if {[$box isVia] && [via_bottom $box] eq "M4"} {
          lappend centres $centre
        }
      }
    }

    set index 0
    foreach centre [lsort -integer -unique $centres] {
      if {$index % 2 && $centre ni $crossings} {
        foreach shape $shapes {
          if {[lindex $shape 0] == $centre} {
            odb::dbSBox_destroy [lindex $shape 1]
            incr removed
          }
        }
      }
      incr index
    }
  }

  utl::info FLW 721 "$net_name: removed $removed shapes of every other SRAM stack"
}
