# ----------------------------------------------------------------------------
# port_reference.tcl
# The register from which the top's port budgets count, with the tiles as
# macros
# ----------------------------------------------------------------------------

# The top's constraints count the port budgets from the register nearest the
# mean clock arrival, and in the top's own layout the tiles are macros whose
# registers take no part in that mean. Linked flat, the tiles' registers
# would count too (in T27 they drew the mean 72 ps ahead of the top's
# registers at the slow corner). This session reads the top's routed
# database with the tiles' timing views, at the corner of the flat session,
# and writes the register that the constraints take, for the flat session to
# read before the same constraints.

foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
}
read_db $::env(REFERENCE_DB)
read_spef $::env(REFERENCE_SPEF)

set clock_tree_built $::env(FLAT_TREE_BUILT)
read_sdc $::env(REFERENCE_SDC)

set out [open $::env(REFERENCE_FILE) w]
puts $out "# Port reference registers of the top alone, written by port_reference.tcl"
set found 0
foreach clock [lsort [array names ::port_reference_taken]] {
    puts $out [list set ::port_reference($clock) $::port_reference_taken($clock)]
    puts "Port reference of $clock: $::port_reference_taken($clock)"
    incr found
}
close $out

# Before the tree the budgets count from the ideal clock and name no register
if {$clock_tree_built && $found == 0} {
    puts "PORT REFERENCE FAIL: the constraints took no reference register"
    exit 1
}
