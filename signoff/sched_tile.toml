# ----------------------------------------------------------------------
# sched_tile.toml
# Sign-off configuration of the scheduler tile
# ----------------------------------------------------------------------

include  = "signoff/sched_tile.limits.toml"
design   = "designs/sched_tile.json"
patience = 2

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

[files]
synth = "build/sched_tile/synth_classes1/sched_tile.v"
def   = "build/sched_tile/results/asap7/sched_tile/base/6_final.def"
gds   = "build/sched_tile/results/asap7/sched_tile/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The tile's share of each path to and from the top, as the specification
# derives it for the tile's ports
[[timing.port]]
name     = "reset"
modes    = ["func"]
input_ns = [0.0, 0.750]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "tile_id*"
modes    = ["func"]
input_ns = [0.0, 0.100]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# The age bus's select fields open the aged rows' clock gate at the clock
# pin; the top delivers them within 500 ps (see the tile's constraints)
[[timing.port]]
name     = "age_valid"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "age_class*"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "age_output*"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Unused inputs
# ----------------------------------------------------------------------

# Bit 9 of every lane carries the destination-tile hit bits of the request
# beat, which only the top reads, since the tile gets them on
# spine_request_hit. In lane 8k it is also tile k's grant flag, which the
# tile reads.
[[allow]]
what   = "unread_input"
names  = ["spine_in[19]", "spine_in[29]", "spine_in[39]", "spine_in[49]", "spine_in[59]", "spine_in[69]", "spine_in[79]", "spine_in[99]",
          "spine_in[109]", "spine_in[119]", "spine_in[129]", "spine_in[139]", "spine_in[149]", "spine_in[159]", "spine_in[179]", "spine_in[189]",
          "spine_in[199]", "spine_in[209]", "spine_in[219]", "spine_in[229]", "spine_in[239]", "spine_in[259]", "spine_in[269]", "spine_in[279]",
          "spine_in[289]", "spine_in[299]", "spine_in[309]", "spine_in[319]", "spine_in[339]", "spine_in[349]", "spine_in[359]", "spine_in[369]",
          "spine_in[379]", "spine_in[389]", "spine_in[399]", "spine_in[419]", "spine_in[429]", "spine_in[439]", "spine_in[449]", "spine_in[459]",
          "spine_in[469]", "spine_in[479]", "spine_in[499]", "spine_in[509]", "spine_in[519]", "spine_in[529]", "spine_in[539]", "spine_in[549]",
          "spine_in[559]", "spine_in[579]", "spine_in[589]", "spine_in[599]", "spine_in[609]", "spine_in[619]", "spine_in[629]", "spine_in[639]"]
reason = "bit 9 of each spine lane is read only by the top, except in lane 8k, whose grant flag gates the tile's copy of tile k's grants"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each bad case is planted in the run's copy of the project, and the own
# check that reads it must fail there. A copy of a large build lacks the
# databases, and make would then build the layout again, so needs names
# every database that make looks at for the target.

# Chain 7 cut at its flop 100, in the routed netlist that the check copies
[[fault]]
name    = "scan_chain_cut"
build   = """make build/checks/models/cells_L.v && mkdir -p build/checks/scan_cut && \
             python3 scripts/scan_shift/scan_shift.py break --top sched_tile \
             --netlist build/sched_tile/results/asap7/sched_tile/base/6_final.v \
             --models build/checks/models/cells_L.v --models build/checks/models/cells_R.v \
             --models build/checks/models/cells_SL.v --chain 7 --position 100 \
             --output build/checks/scan_cut/sched_tile_cut.v && \
             cp build/checks/scan_cut/sched_tile_cut.v build/sched_tile/results/asap7/sched_tile/base/6_final.v"""
command = "make check-scan-tile"
says    = "SCAN SHIFT FAIL"
needs   = ["build/sched_tile/results/asap7/sched_tile/base/6_final.v"]

# A clock-path slew limit of 20 ps in the functional constraints
[[fault]]
name    = "clock_slew_limit"
build   = "cat tests/cases/clock_slew_limit.sdc >> constraints/sched_tile_func.sdc"
command = "make clock-slew-tile"
says    = "CLOCK SLEW FAIL func slow"
needs   = ["build/sched_tile/results/asap7/sched_tile/base/6_final.v",
           "build/sched_tile/results/asap7/sched_tile/base/6_final.spef"]

# Negative setup slack and three router violations in the slow report
[[fault]]
name    = "layout_bad"
build   = "cp tests/cases/layout_bad/sched_tile_routed_slow.rpt build/sched_tile/sched_tile_routed_slow.rpt"
command = "make check-layout-tile"
says    = "sched_tile_routed_slow.rpt: wns_ps -12.4"
needs   = ["build/sched_tile/results/asap7/sched_tile/base/2_floorplan.odb",
           "build/sched_tile/results/asap7/sched_tile/base/3_place.odb",
           "build/sched_tile/results/asap7/sched_tile/base/4_cts.odb",
           "build/sched_tile/results/asap7/sched_tile/base/5_1_grt.odb",
           "build/sched_tile/results/asap7/sched_tile/base/5_route.odb",
           "build/sched_tile/results/asap7/sched_tile/base/6_final.odb",
           "build/sched_tile/results/asap7/sched_tile/base/6_final.spef"]

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/sched_tile/*.lef"
built     = "build/sched_tile/views/*.lef"

[[rebuilt]]
committed = "views/sched_tile/*.lib"
built     = "build/sched_tile/views/*.lib"
