# ----------------------------------------------------------------------
# sched_top.limits.toml
# Sign-off limits of the scheduler top level
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

# The top's share of 3% at 1.25 times full-load power, taken at full load
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Estimate for each SRAM while the sweep runs
[power]
macro_mw.fakeram7_64x256 = 2.5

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
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name     = "status_*"
modes    = ["func"]
input_ns = [0.0, 0.430]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "grant_*"
modes     = ["func"]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_matched_pct"
min    = 99.0

[[goal]]
figure = "bench_slot_cycles"
max    = 10

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Outline at RTL freeze: eight tiles at 72% utilization in two rows of four,
# channels of 10 um at most, the spine between the rows, about 2:1
[[goal]]
figure = "die_area_um2"
max    = 125100
