# ----------------------------------------------------------------------------
# clock_finish.tcl
# SRAM clock pins joined to the register tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, a copy of the leaf buffer that drives
# the nearest scan flop with no clock gate between it and the clock port, on
# the same input. The SRAM is then clocked with the free-running registers beside it,
# and its pin adds no load to their leaf, whose slew would rise over the
# clock pin limit.
# A clock net is free running when only buffers lie between it and a port
proc free_running {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [free_running [[[$driver getInst] findITerm A] getNet]]
}

proc tree_leaf_near {x y} {
  set best  "NULL"
  set reach 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![free_running $net]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $reach} {
      set best  [$driver getInst]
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
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [tree_leaf_near $x $y]
  if {$leaf eq "NULL"} {
    utl::error FLW 933 "No leaf of the clock tree near SRAM [$inst getName]."
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "SRAM [$inst getName] clocked by a copy of [$leaf getName]."
  incr index
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
