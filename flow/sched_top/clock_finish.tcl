# ----------------------------------------------------------------------------
# clock_finish.tcl
# SRAM clock pins joined to the register tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, fed from the tree's net at the
# nearest clock pin (of a flop or a clock gate) that only buffers and
# inverters separate from the SRAM's clock port. The flops are clocked on
# the rising edge, so that net carries the clock true. Near an SRAM that pin is mostly a clock gate of
# the sweep, whose registers then share the SRAM's latency. The new buffer
# stands beside that pin, so the net gains no wire. It is the largest
# clock-tree size, because it drives the wire to the SRAM's pin on its own:
# at the driver's size that pin saw 97 ps of slew at TT.
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [reaches_port [[[$driver getInst] findITerm A] getNet] $port]
}

proc clock_pin_near {x y port} {
  set best  "NULL"
  set reach 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![reaches_port $net $port]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $reach} {
      set best  $pin
      set reach $distance
    }
  }
  return $best
}

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_64x256"} {
    continue
  }
  set port [[odb::dbStringProperty_find $inst clock_port] getValue]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set near [clock_pin_near [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $port]
  if {$near eq "NULL"} {
    utl::error FLW 933 "No clock pin on the tree of $port near SRAM [$inst getName]."
  }
  set source [$near getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[[$near getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "SRAM [$inst getName] clocked from [$source getName], beside [[$near getInst] getName]."
  incr index
}

# ----------------------------------------------------------------------------
# AXI tree delay
# ----------------------------------------------------------------------------

# The two clocks are synchronous, with their rising edges aligned at the
# ports (specification, section 3), but the tree builder builds each tree
# on its own. The AXI tree, with few registers, ended some 280 ps ahead of
# the core tree at SS (T25: mean register latency 322 ps against 600 ps),
# so every path from an AXI register to a core register needed hold
# buffers (1,650 on the counters' clear alone) and the reads lost that much
# setup. Buffers are put in at the axi_clk port, one at a time, for as long
# as each brings the two mean latencies at SS nearer.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_gap {} {
  expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}
}

set axi_port  [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set dbu       [[ord::get_db] getDbuPerMicron]
set core      [$block getCoreArea]
set gap       [clock_gap]
set step      30.0
set added     0
utl::info FLW 951 [format "AXI tree %.1f ps ahead of the core tree at SS." $gap]
while {$gap > $step / 2 && $added < 24} {
  set net [$axi_port getNet]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {double($port_x) / $dbu}] [expr {double([$core yMin]) / $dbu + 1.0 + 0.3 * $added}]] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay]
  incr added
  estimate_parasitics -placement
  set left [clock_gap]
  set step [expr {max(5.0, $gap - $left)}]
  set gap $left
  utl::info FLW 952 [format "AXI tree delay buffer %d: %.1f ps ahead." $added $gap]
}
foreach net [$block getNets] {
  if {[string match axi_clock_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 953 [format "AXI tree delayed by %d buffers, %.1f ps ahead of the core tree at SS." $added $gap]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The outputs are repaired 30 ps tighter than their budgets from here on,
# for the common-path credit that integration takes away (constraints,
# outputs). In T31, built without it, the scan outputs met their budget by
# 20 ps with that credit and missed it by 2 ps without.
set ::output_margin 30
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
