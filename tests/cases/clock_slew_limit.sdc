# ----------------------------------------------------------------------------
# clock_slew_limit.sdc
# Clock-path slew limit that the tile's tree cannot meet
# ----------------------------------------------------------------------------

set_max_transition -clock_path 20 [get_clocks core_clk]
