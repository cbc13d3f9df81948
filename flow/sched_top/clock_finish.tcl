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
# Repair
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
