# ============================================================================
# gcd_func.sdc : gcd trial functional mode, ps and fF
# ============================================================================

# ============================================================================
# core_clock
# ============================================================================

create_clock -name core_clock -period 800 [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks core_clock]
set_clock_uncertainty -hold  15 [get_clocks core_clock]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clock]

set_input_delay  {*}$outside -max 180 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 180 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
