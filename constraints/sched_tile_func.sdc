# ----------------------------------------------------------------------------
# sched_tile_func.sdc
# Functional mode constraints of the scheduler tile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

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

set status_inputs [get_ports {status_valid* status_class* status_voq* status_set* status_last*}]
set spine_inputs  [get_ports {spine_in* spine_request_hit spine_grant_any slot_start}]
set age_inputs    [get_ports {visit_valid visit_output* age_mask*}]
set age_selects   [get_ports {age_valid age_class* age_output*}]

# Status inputs come straight from the top's west-edge registers, up to
# about 400 um of spine away for the easternmost column. That wire and the
# register take 550 ps, and the tile keeps 370 ps to its input-side gates.
set_input_delay {*}$core_outside -max 550 $status_inputs
set_input_delay {*}$core_outside -min 0   $status_inputs

# Spine lanes, beat flags, visits and the age bus come from the column
# registers, which drive all eight tiles along the spine. The farthest
# tile is about 400 um away, as for the status inputs.
set_input_delay {*}$core_outside -max 550 $spine_inputs
set_input_delay {*}$core_outside -min 0   $spine_inputs
set_input_delay {*}$core_outside -max 550 $age_inputs
set_input_delay {*}$core_outside -min 0   $age_inputs

# The age bus's valid, class and output fields select the aged row and open
# its clock gate, which stands at the clock pin and so sees the clock about
# 230 ps before the tile's registers. The top delivers them 496 ps after
# the tiles' mean clock arrival (T26 at SS: 425 ps from its register, which
# is clocked 71 ps after the tiles), so they get 500 ps.
set_input_delay {*}$core_outside -max 500 $age_selects
set_input_delay {*}$core_outside -min 0   $age_selects

# The reset is registered in the top and once more right behind this port,
# so the top takes most of the register-to-register path for its fan-out
# to eight tiles.
set_input_delay {*}$core_outside -max 750 [get_ports reset]
set_input_delay {*}$core_outside -min 0   [get_ports reset]

# The tile ID is tied to constants in the top and never switches. Its
# budget covers only the tie cell and the short net to the pin.
set_input_delay {*}$core_outside -max 100 [get_ports tile_id*]
set_input_delay {*}$core_outside -min 0 [get_ports tile_id*]

# Scan ports reach the tile from the top's north and south edges
set_input_delay {*}$core_outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0   [get_ports {scan_en scan_in*}]

# The spine output register drives the column register of its own column,
# so the lane group gets the same budget as the spine inputs
set_output_delay {*}$core_outside -max 550 [get_ports {spine_out* scan_out*}]
set_output_delay {*}$core_outside -min 0   [get_ports {spine_out* scan_out*}]
