# ----------------------------------------------------------------------
# sched_tile.limits.toml
# Sign-off limits of the scheduler tile
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 78000

# The tile's share of 3% at 1.25 times full-load power, taken at full load
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1.05 GHz, rounded down to the picosecond
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Square tile at 72% utilization, as frozen with the RTL
[[goal]]
figure = "die_area_um2"
max    = 8100
