# ----------------------------------------------------------------------------
# flat_timing_uncertainty.sdc
# Setup uncertainty that no path of the top can meet
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 900 [get_clocks core_clk]
