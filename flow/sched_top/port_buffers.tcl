# ----------------------------------------------------------------------------
# port_buffers.tcl
# A buffer at every switching port, kept through the later repairs
# ----------------------------------------------------------------------------

# The placement step buffers the ports, but the setup repair that follows may
# rebuild a port's cone and join the port straight to logic: in T27 it took
# status_voq[378] into an AND2 past its inverter. Here each signal port whose
# net is not one buffer or inverter and the port gets a buffer again, and
# every port net is then kept as it is, so that the repairs of the later
# stages work on the nets behind the port buffers only.
#   port_buffer_cell  the buffer to insert

proc port_buffers {port_buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    set kept  0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
        # Clock ports feed the tree, and tied outputs do not switch
        if {[llength $iterms] == 1 && [regexp {^TIE} [lindex $masters 0]]} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        if {[llength $iterms] != 1 || ![regexp {^(BUF|INV)} [lindex $masters 0]]} {
            insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_net
            utl::info FLW 941 "Buffered port [$bterm getName], which met $masters."
            incr added
            set net [$bterm getNet]
            set iterms [$net getITerms]
            set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
            if {[llength $iterms] != 1 || ![regexp {^(BUF|INV)} [lindex $masters 0]]} {
                utl::error FLW 943 "Port [$bterm getName] still meets $masters after buffering."
            }
        }
        $net setDoNotTouch 1
        incr kept
    }
    utl::info FLW 942 "Port buffers: $added inserted, $kept port nets kept from later repairs."
}
