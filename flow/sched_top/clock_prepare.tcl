# ----------------------------------------------------------------------------
# clock_prepare.tcl
# SRAM clock pins taken off the tree before it is built
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and clocks the SRAMs
# well ahead of the registers around them, which costs hold buffers at every
# SRAM input. The SRAMs' clock pins are disconnected here, and
# clock_finish.tcl joins each one to the register tree beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 931 "SRAM [$inst getName] has no clock."
  }
  $pin disconnect
  utl::info FLW 932 "SRAM [$inst getName] taken off the clock for the tree."
}
