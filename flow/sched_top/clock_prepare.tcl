# ----------------------------------------------------------------------------
# clock_prepare.tcl
# SRAM clock pins taken off the tree before it is built
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and clocks the SRAMs
# well ahead of the registers around them, which costs hold buffers at every
# SRAM input. The SRAMs' clock pins are disconnected here, with the name of
# their clock port kept on the instance, and clock_finish.tcl joins each one
# to that port's tree beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    utl::error FLW 931 "SRAM [$inst getName] is not clocked straight from a port."
  }
  odb::dbStringProperty_create $inst clock_port [[lindex [$net getBTerms] 0] getName]
  $pin disconnect
  utl::info FLW 932 "SRAM [$inst getName] taken off the clock for the tree."
}
