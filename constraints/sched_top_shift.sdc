# ----------------------------------------------------------------------------
# sched_top_shift.sdc
# Scan shift mode constraints of the scheduler top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at the shift rate, edges aligned
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk  -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

set core_inputs  [get_ports {status_* scan_en test_mode scan_in*} -filter "direction == input"]
set core_outputs [get_ports {status_ready grant_* scan_out*}]
set axi_inputs   [get_ports s_axi_* -filter "direction == input"]
set axi_outputs  [get_ports s_axi_* -filter "direction == output"]

# Every port gets 3 ns each way from the tester
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$axi_outside  -max 3000 $axi_inputs
set_input_delay  {*}$axi_outside  -min 0    $axi_inputs
set_output_delay {*}$axi_outside  -max 3000 $axi_outputs
set_output_delay {*}$axi_outside  -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets stay asynchronous in shift mode, bounded to one shift period,
# and no hold check applies to an asynchronous input
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
