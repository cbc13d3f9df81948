# ----------------------------------------------------------------------------
# sched_top_func.sdc
# Functional mode constraints of the scheduler top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952  [get_ports clk]
create_clock -name axi_clk  -period 1904 [get_ports axi_clk]

# The AXI clock is the core clock divided by two outside the block, with
# rising edges aligned, so the two are timed as synchronous clocks and no
# clock groups are set
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional mode: reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# In the top's layout the tiles are macros, whose registers take no part in
# the mean. A flat session of the top with the tiles' netlists
# (scripts/flat_timing) would count them, so it names in ::port_reference
# the register that the top alone takes here, which is kept in
# ::port_reference_taken.
proc port_reference {clock} {
    if {[info exists ::port_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set ::port_reference_taken($clock) [get_full_name [lindex $words $at+1]]
    }
    return $words
}
set core_outside [port_reference core_clk]
set axi_outside  [port_reference axi_clk]

set status_inputs [get_ports {status_valid* status_class* status_voq* status_set* status_last*}]
set grant_outputs [get_ports {grant_valid* grant_class* grant_input*}]
set axi_inputs    [get_ports s_axi_*  -filter "direction == input"]
set axi_outputs   [get_ports s_axi_*  -filter "direction == output"]
set test_inputs   [get_ports {scan_en test_mode scan_in*}]

# A chip's capture register shares none of this level's clock tree, so the
# common-path credit that the timer gives an output path here (up to 59 ps)
# is not there once the block is integrated. The layout flow sets
# ::output_margin to repair the outputs that much tighter. Sign-off, flat
# timing and the views leave it unset.
if {![info exists ::output_margin]} {
    set ::output_margin 0
}
set output_max [expr {476 + $::output_margin}]

# Link layer
set_input_delay  {*}$core_outside -max 430 $status_inputs
set_input_delay  {*}$core_outside -min 0   $status_inputs
set_output_delay {*}$core_outside -max $output_max [get_ports status_ready]
set_output_delay {*}$core_outside -min 0   [get_ports status_ready]

# Crossbar configuration across the die
set_output_delay {*}$core_outside -max [expr {475 + $::output_margin}] $grant_outputs
set_output_delay {*}$core_outside -min 0   $grant_outputs

# AXI4-Lite slave
set_input_delay  {*}$axi_outside  -max 760 $axi_inputs
set_input_delay  {*}$axi_outside  -min 0   $axi_inputs
set_output_delay {*}$axi_outside  -max [expr {760 + $::output_margin}] $axi_outputs
set_output_delay {*}$axi_outside  -min 0   $axi_outputs

# Test ports, half the period
set_input_delay  {*}$core_outside -max 476 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter reset synchronizers, which release
# them on their own clock. Their assertion is bounded to one period of the
# domain that they reset, and no hold check applies to an asynchronous input.
set_max_delay 952  -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1904 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
