# ============================================================================
# scan_insert.tcl : swap every flip-flop for its mux-D scan twin
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

# ---------------------------------------------------------------- flops and twins
set scan_block [ord::get_db_block]

set scan_twins [dict create]
set scan_flops {}
set scan_orphans {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $scan_twins $name]} {
    set twin ""
    set scan_ready [expr {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"}]
    if {!$scan_ready && [scan_flop_edge $master] ne ""} {
      set twin [scan_twin $master]
      if {$twin eq ""} {
        set twin NONE
      }
    }
    dict set scan_twins $name $twin
  }
  set twin [dict get $scan_twins $name]
  if {$twin eq "NONE"} {
    lappend scan_orphans "[$inst getName] ($name)"
  } elseif {$twin ne ""} {
    lappend scan_flops $inst
  }
}

if {[llength $scan_orphans] > 0} {
  utl::error FLW 801 "flip-flops without a scan twin: [lrange $scan_orphans 0 9]"
}

# ---------------------------------------------------------------- scan enable
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 802 "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable
}

# ---------------------------------------------------------------- swap
# odb cannot swap masters with different pins, so each flop is rebuilt under
# its own name. SI joins the flop's D net until the chains are stitched, which
# keeps the function whatever SE does and gives the placer no new net.
foreach inst $scan_flops {
  set name [$inst getName]
  set twin [dict get $scan_twins [[$inst getMaster] getName]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  set nets {}
  set mod_nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
    if {[$iterm getModNet] ne "NULL"} {
      dict set mod_nets $pin [$iterm getModNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $twin $name 0 $module]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  dict for {pin net} $mod_nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict exists $nets D]} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
}

utl::info FLW 803 "scan: [llength $scan_flops] flip-flops swapped for scan flops"
