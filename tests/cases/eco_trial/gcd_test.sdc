# ============================================================================
# gcd_test.sdc : gcd trial test mode, ps and fF
# ============================================================================

# ============================================================================
# core_clock
# ============================================================================

create_clock -name core_clock -period 9000 [get_ports clk]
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

# The tester's limits are tighter than the functional mode's: outputs are
# held 50 ps and every slew is kept to 120 ps. The routed trial database
# misses both, which gives the ECO stage slew and hold repairs in this mode
# alone.
set_max_transition 120 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clock]

set_input_delay  {*}$outside -max 180 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 180 [all_outputs]
set_output_delay {*}$outside -min -50 [all_outputs]
