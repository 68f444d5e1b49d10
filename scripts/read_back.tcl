# ============================================================================
# read_back.tcl : hand-off views read back in a small top
# ============================================================================

proc fail {message} {
  puts "read-back: FAIL, $message"
  exit 1
}

foreach name {READ_BACK_LEF READ_BACK_LIBERTY READ_BACK_REFERENCE} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "could not run, missing $::env($name)"
  }
}
set corner  $::env(READ_BACK_CORNER)
set margin  $::env(READ_BACK_MARGIN_PS)
set load    $::env(READ_BACK_LOAD_FF)
set work    $::env(READ_BACK_WORK)
file mkdir $work

# ============================================================================
# Block's own timing
# ============================================================================

set stream [open $::env(READ_BACK_REFERENCE)]
set lines [split [string trimright [read $stream]] \n]
close $stream

set block_ports [dict create]
set expected [dict create]
set number 0
foreach line $lines {
  incr number
  if {[string match "#*" $line]} {
    continue
  } elseif {[regexp {^period ([0-9.]+)$} $line -> period]} {
  } elseif {[regexp {^die ([0-9.]+) ([0-9.]+)$} $line -> die_x die_y]} {
  } elseif {[regexp {^port (\S+) (input|output|inout)$} $line -> port direction]} {
    dict set block_ports $port $direction
  } elseif {[regexp {^(\S+) (setup|hold|clock_to_output) (rise|fall) (-?[0-9]+\.[0-9]+|none)$} \
               $line -> port kind edge value]} {
    dict set expected [list $port $kind $edge] $value
  } else {
    fail "unparsed line $number of $::env(READ_BACK_REFERENCE): $line"
  }
}
if {![info exists period] || ![info exists die_x] || [dict size $block_ports] == 0 || [dict size $expected] == 0} {
  fail "incomplete $::env(READ_BACK_REFERENCE)"
}

# ============================================================================
# Abstract
# ============================================================================

foreach lef $::env(READ_BACK_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(READ_BACK_LEF)

set master [[ord::get_db] findMaster ccr]
if {$master eq "NULL"} {
  fail "no macro ccr in $::env(READ_BACK_LEF)"
}
set size [format "%.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {$size ne [format "%.3f %.3f" $die_x $die_y]} {
  fail "abstract is $size um, the block $die_x $die_y um"
}

set lef_ports [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_ports [$term getName] [string tolower [$term getIoType]]
}
foreach port [dict keys $lef_ports] {
  if {![dict exists $block_ports $port]} {
    fail "abstract pin $port is no port of the block"
  }
}
dict for {port direction} $block_ports {
  if {![dict exists $lef_ports $port]} {
    fail "block port $port has no pin in the abstract"
  }
  if {[dict get $lef_ports $port] ne $direction} {
    fail "$port is [dict get $lef_ports $port] in the abstract, $direction in the block"
  }
}

# ============================================================================
# Timing model
# ============================================================================

foreach library $::env(READ_BACK_LIBS) {
  read_liberty $library
}
read_liberty $::env(READ_BACK_LIBERTY)
if {[llength [get_lib_cells -quiet */ccr]] != 1} {
  fail "no single cell ccr in $::env(READ_BACK_LIBERTY)"
}
set register DFFHQNx1_ASAP7_75t_L
if {[llength [get_lib_cells -quiet */$register]] == 0} {
  fail "could not run, no Liberty view of $register at corner $corner"
}

# ============================================================================
# Top
# ============================================================================

# Every signal pin of ccr gets a register beside it on the top's clock:
# inputs are launched from one, outputs captured in one.
set buses [dict create]
dict for {port direction} $lef_ports {
  if {[regexp {^(\w+)\[([0-9]+)\]$} $port -> base bit]} {
    dict set buses $base [expr {max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $port -1
  }
}

set verilog [file join $work read_back_top.v]
set stream [open $verilog w]
puts $stream "module read_back_top (clk);"
puts $stream "  input clk;"
dict for {base high} $buses {
  if {$base ne "core_clk"} {
    puts $stream [expr {$high < 0 ? "  wire w_$base;" : "  wire \[$high:0\] w_$base;"}]
  }
}
set index 0
dict for {port direction} $lef_ports {
  if {$port eq "core_clk"} {
    continue
  }
  regsub {^(\w+)} $port {w_\1} net
  if {$direction eq "input"} {
    puts $stream "  $register launch_$index (.CLK(clk), .D($net), .QN($net));"
  } else {
    puts $stream "  $register capture_$index (.CLK(clk), .D($net), .QN());"
  }
  incr index
}
set connections [lmap base [dict keys $buses] {
  expr {$base eq "core_clk" ? ".core_clk(clk)" : ".$base\(w_$base\)"}
}]
puts $stream "  ccr u_ccr ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $verilog
link_design read_back_top

# The clock is propagated with no wire, so it reaches the pin of core_clk
# and every register at the edge, and the Liberty figures apply as written.
# With an ideal clock, OpenSTA would take the model's clock tree delay off
# them instead.
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
dict for {port direction} $lef_ports {
  if {$direction eq "output"} {
    set_load -subtract_pin_load $load [get_nets -of_objects [get_pins u_ccr/$port]]
  }
}

# ============================================================================
# Compare
# ============================================================================

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  return [lindex $ends 0]
}

proc arrival_at {path_end pin} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  return ""
}

set rows {}
set failures 0
set misses [dict create]
set worst [dict create setup 0 hold 0 clock_to_output 0]
dict for {key block_value} $expected {
  lassign $key port kind edge
  set pin u_ccr/$port
  set value ""
  switch $kind {
    setup {
      set end [worst_end -${edge}_to [get_pins $pin] -path_delay max]
      if {$end ne ""} {
        set arrival [arrival_at $end $pin]
        set value [expr {$period - ($arrival + [get_property $end slack])}]
      }
    }
    hold {
      set end [worst_end -${edge}_to [get_pins $pin] -path_delay min]
      if {$end ne ""} {
        set arrival [arrival_at $end $pin]
        set value [expr {$arrival - [get_property $end slack]}]
      }
    }
    clock_to_output {
      set end [worst_end -${edge}_through [get_pins $pin] -path_delay max]
      if {$end ne ""} {
        set value [arrival_at $end $pin]
      }
    }
  }
  set view_value none
  if {$value ne ""} {
    set view_value [format %.2f $value]
  }

  if {$view_value eq "none" || $block_value eq "none"} {
    set difference [expr {$view_value eq $block_value ? "0.00" : "missing"}]
  } else {
    set difference [format %.2f [expr {$view_value - $block_value}]]
    dict set worst $kind [expr {max([dict get $worst $kind], abs($difference))}]
  }
  # every missing figure, and the first ten misses of each kind
  if {$difference eq "missing" || abs($difference) > $margin} {
    incr failures
    dict incr misses $kind
    if {$difference eq "missing" || [dict get $misses $kind] <= 10} {
      puts "read-back: FAIL $port $kind $edge: view $view_value, block $block_value ps"
    }
  }
  lappend rows [join [list $port $kind $edge $view_value $block_value $difference] \t]
}

set stream [open $::env(READ_BACK_REPORT) w]
puts $stream "# read-back of [file tail $::env(READ_BACK_LIBERTY)] and [file tail $::env(READ_BACK_LEF)], corner $corner, margin $margin ps"
puts $stream [join {port kind edge view_ps block_ps difference_ps} \t]
puts $stream [join $rows \n]
close $stream

set summary [join [lmap kind {setup hold clock_to_output} {format "%s %.2f" $kind [dict get $worst $kind]}] ", "]
if {$failures > 0} {
  fail "$failures of [llength $rows] figures of [file tail $::env(READ_BACK_LIBERTY)] differ from the block by over $margin ps (worst $summary)"
}
puts "read-back: PASS [file tail $::env(READ_BACK_LIBERTY)], [llength $rows] figures within $margin ps of the block, worst difference $summary ps"
