# ============================================================================
# floorplan.tcl : SRAM columns and pins by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set site     [[lindex [$block getRows] 0] getSite]
set site_w   [$site getWidth]
set row_h    [$site getHeight]

utl::info FLW 701 [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {$core_w / double($dbu)}] [expr {$core_h / double($dbu)}]]

# ============================================================================
# SRAM columns
# ============================================================================

# Each bank owns two macros: SRAM 0 in column 0 west of the bank strip, SRAM 1
# in column 1 east of it. Banks stack north to south, bank 0 at the north.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp -nocase {bank\D*(\d+).*sram\D*(\d+)} [$inst getName] -> bank column]} {
    utl::error FLW 702 "Macro [$inst getName] names no bank and SRAM index"
  }
  lappend srams [list $bank $column $inst]
}
set num_banks [expr {[llength $srams] / 2}]
if {$num_banks < 1 || [llength $srams] != 2 * $num_banks} {
  utl::error FLW 703 "Expected two SRAMs per bank, found [llength $srams] macros"
}

set sram_master [[lindex $srams 0 2] getMaster]
set sram_w      [$sram_master getWidth]
set sram_h      [$sram_master getHeight]
set halo_x      [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y      [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_h      [expr {$core_h / $num_banks}]

if {$band_h < $sram_h + $halo_y} {
  utl::error FLW 704 [format "Core height %.2f um holds no stack of %d SRAMs" \
    [expr {$core_h / double($dbu)}] $num_banks]
}

# Columns split the standard-cell area west to east in proportion to the
# logic of each region: ingress and group table, bank strip, egress.
set region_area {west 0.0 middle 0.0 east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set top [lindex [split [$inst getName] "/"] 0]
  if {[regexp {egress} $top]} {
    set region east
  } elseif {[regexp {bank} $top]} {
    set region middle
  } else {
    set region west
  }
  dict set region_area $region [expr {[dict get $region_area $region] + \
    double([$master getWidth]) * [$master getHeight]}]
}
set logic_area [expr {[dict get $region_area west] + [dict get $region_area middle] + \
  [dict get $region_area east]}]
set logic_w [expr {$core_w - 2 * ($sram_w + 2 * $halo_x)}]
set west_w  [expr {$logic_w * [dict get $region_area west] / $logic_area}]
set strip_w [expr {$logic_w * [dict get $region_area middle] / $logic_area}]

set column_x [list \
  [expr {$core_x0 + $west_w + $halo_x}] \
  [expr {$core_x0 + $west_w + $sram_w + 3 * $halo_x + $strip_w}]]
set column_orient {MY R0}

# The macro pins are 24 nm squares on M4, which the router reaches only when
# their centres lie on M4 tracks. Each macro is moved by whole rows until its
# first signal pin is on a track.
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_y0 - track_pitch

proc pin_centre_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  utl::error FLW 706 "Macro [$inst getName] has no signal pin"
}

foreach sram $srams {
  lassign $sram bank column inst
  set x [lindex $column_x $column]
  set x [expr {$core_x0 + round(double($x - $core_x0) / $site_w) * $site_w}]
  set y [expr {$core_y1 - ($bank + 1) * $band_h + ($band_h - $sram_h) / 2}]
  set y [expr {$core_y0 + round(double($y - $core_y0) / $row_h) * $row_h}]
  $inst setOrient [lindex $column_orient $column]
  $inst setLocation $x $y

  set rows 0
  while {([pin_centre_y $inst] - $track_y0) % $track_pitch != 0} {
    incr rows
    if {$rows > 16} {
      utl::error FLW 707 "No row puts [$inst getName]'s pins on M4 tracks"
    }
    set shift [expr {($rows % 2 ? 1 : -1) * (($rows + 1) / 2) * $row_h}]
    $inst setLocation $x [expr {$y + $shift}]
  }
  set y [[$inst getBBox] yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 705 [format "%s bank %d column %d at %.3f %.3f %s" [$inst getName] \
    $bank $column [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [lindex $column_orient $column]]
}

# ============================================================================
# Pins
# ============================================================================

# A pin is as wide as its layer's wire and 256 nm deep. The kit's deck
# forbids even multiples of the minimum width on M6 and M7 (M6.W.3, M7.W.3),
# which 64 nm pins broke.
proc pin_size {layer edge} {
  set tech  [ord::get_db_tech]
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  if {$edge eq "south"} {
    return [list $width 0.256]
  }
  return [list 0.256 $width]
}

# Spread pins evenly over one edge between two positions along it, cycling
# through the given layers.
proc place_pin_row {pins edge layers from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {double($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set along [expr {($from + ($index + 0.5) * $step) / $dbu}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [pin_size $layer $edge] -force_to_die_boundary
    incr index
  }
}

# Bits of one bus, lowest first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && $bus eq $name} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Each link owns an equal slice of every bus of its interface.
proc link_pins {prefix link buses} {
  set pins {}
  foreach bus $buses {
    set bits  [bus_bits ${prefix}_$bus]
    set width [expr {[llength $bits] / 8}]
    lappend pins {*}[lrange $bits [expr {$width * $link}] [expr {$width * ($link + 1) - 1}]]
  }
  return $pins
}

# Links run north to south, link 0 at the north, one band each.
set link_h [expr {double($core_h) / 8}]
for {set link 0} {$link < 8} {incr link} {
  set top    [expr {$core_y1 - $link * $link_h}]
  set bottom [expr {$top - $link_h}]
  place_pin_row [lreverse [link_pins ig $link {valid side data credit}]] \
    west {M4 M6} $bottom $top
  place_pin_row [lreverse [link_pins eg $link {valid side data credit}]] \
    east {M4 M6} $bottom $top
}

# Clock at the middle of the south edge, the reset and scan inputs west of it,
# the management and scan outputs east of it.
set middle [expr {($core_x0 + $core_x1) / 2}]
set gap    [expr {2 * $dbu}]
set south_west [list rst_n scan_en {*}[bus_bits scan_in]]
set south_east [list mgmt_error mgmt_idle {*}[bus_bits scan_out]]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}]] -pin_size [pin_size M5 south] -force_to_die_boundary
place_pin_row $south_west south {M5 M7} [expr {$middle - $core_w / 4}] [expr {$middle - $gap}]
place_pin_row $south_east south {M5 M7} [expr {$middle + $gap}] [expr {$middle + $core_w / 4}]

# Every pin must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 706 "Pin [$bterm getName] was not placed"
  }
}
