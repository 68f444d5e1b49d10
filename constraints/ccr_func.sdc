# ============================================================================
# ccr_func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way and its
# setup and hold requirements grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# scan_en is left free here, so that the flow repairs hold on the shift
# paths as well. Sign-off holds it low in this mode (functional mode case).

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [get_ports {ig_credit eg_valid eg_data eg_side}]
set_load 8 [get_ports {mgmt_error mgmt_idle scan_out}]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# Ingress links, west edge
# ============================================================================

set_input_delay  {*}$outside -max 400 [get_ports {ig_valid ig_data ig_side}]
set_input_delay  {*}$outside -min 0   [get_ports {ig_valid ig_data ig_side}]
set_output_delay {*}$outside -max 400 [get_ports ig_credit]
set_output_delay {*}$outside -min 0   [get_ports ig_credit]

# ============================================================================
# Egress links, east edge
# ============================================================================

set_input_delay  {*}$outside -max 450 [get_ports eg_credit]
set_input_delay  {*}$outside -min 0   [get_ports eg_credit]
set_output_delay {*}$outside -max 450 [get_ports {eg_valid eg_data eg_side}]
set_output_delay {*}$outside -min 0   [get_ports {eg_valid eg_data eg_side}]

# ============================================================================
# Reset, management and scan, south edge
# ============================================================================

set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_en scan_in}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$outside -max 500 [get_ports {mgmt_error mgmt_idle scan_out}]
set_output_delay {*}$outside -min 0   [get_ports {mgmt_error mgmt_idle scan_out}]
