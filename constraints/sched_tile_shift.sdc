# ----------------------------------------------------------------------------
# sched_tile_shift.sdc
# Scan shift mode constraints of the scheduler tile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]

# The tile's timing views are written without input drivers, because the
# timing model would otherwise add the driver's delay to every arc
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]

# The tester's scan ports and every other port get 3 ns each way in shift
set_input_delay  {*}$core_outside -max 3000 $inputs
set_input_delay  {*}$core_outside -min 0    $inputs
set_output_delay {*}$core_outside -max 3000 [all_outputs]
set_output_delay {*}$core_outside -min 0    [all_outputs]
