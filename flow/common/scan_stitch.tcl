# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count [expr {int($::env(SCAN_CHAINS))}]
set chain_limit [expr {int($::env(SCAN_CHAIN_LIMIT))}]
set port_offset 0
if {[info exists ::env(SCAN_PORT_OFFSET)]} {
    set port_offset $::env(SCAN_PORT_OFFSET)
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips this placement.
# The chains need the flops' places, and a quick placement gives them.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A chain stays within one clock domain. The domain of a flop is the clock
# port behind its clock gates and buffers.
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {[info exists clock_port_of($key)]} {
        return $clock_port_of($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_port_of($key) $port
    return $port
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain    [clock_port $clock_net]
    if {$domain eq ""} {
        utl::error FLW 921 "No clock port found behind [$inst getName]."
    }
    set box [$inst getBBox]
    dict lappend domains $domain [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains go to the domains by their share of the flops, one at least each.
# Within a domain the flops are cut into stripes by x. A chain climbs the
# west half of its stripe and comes down the east half, so that it starts
# and ends at the south edge, where its ports are.
set flop_total 0
dict for {domain flops} $domains {
    incr flop_total [llength $flops]
}
set chains  {}
set granted 0
set domain_names [lsort [dict keys $domains]]
foreach domain $domain_names {
    set flops [dict get $domains $domain]
    if {$domain eq [lindex $domain_names end]} {
        set share [expr {$chain_count - $granted}]
    } else {
        set share [expr {max(1, round(double($chain_count) * [llength $flops] / $flop_total))}]
    }
    incr granted $share
    if {$share < 1} {
        utl::error FLW 922 "Too few chains for the clock domains: [dict keys $domains]."
    }

    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    for {set stripe 0} {$stripe < $share} {incr stripe} {
        set first  [expr {$stripe * $count / $share}]
        set last   [expr {($stripe + 1) * $count / $share - 1}]
        set slice  [lrange $flops $first $last]
        set middle [expr {[llength $slice] / 2}]
        set up     [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
        set down   [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]
        lappend chains [list $domain [lmap flop [concat $up $down] {lindex $flop 0}]]
    }
}

foreach chain $chains {
    set length [llength [lindex $chain 1]]
    if {$length > $chain_limit} {
        utl::error FLW 923 "A chain of $length flops is over the limit of $chain_limit."
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set block  [ord::get_db_block]
    set iterm  [$inst findITerm $pin]
    set net    [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain port_in port_out domain flops (first to last; every SDFH inverts at QN)"

set index 0
foreach chain $chains {
    lassign $chain domain names
    set bit      [expr {$port_offset + $index}]
    set in_port  [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 924 "No scan port of bit $bit."
    }

    set previous [$in_port getNet]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties the scan outputs low. The tie's buffer, or a new one,
    # now drives the port from the last flop of the chain.
    set port_net [$out_port getNet]
    set driver   "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input   [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation [[$out_port getBBox] xMin] [[$out_port getBBox] yMax]
        $buffer setPlacementStatus PLACED
    }

    puts $report "$index scan_in\[$bit\] scan_out\[$bit\] $domain [llength $names]"
    foreach name $names {
        puts $report "  $name"
    }
    incr index
}
close $report

utl::info FLW 925 "Stitched $flop_total flops into [llength $chains] chains."
