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
# The paths from scan_in to the first flop and from the last flop to
# scan_out have only the port budget, so each chain starts at the free flop
# of its domain nearest to its scan_in port and ends at the one nearest to
# its scan_out port. The other flops are cut into stripes by x, given to the
# chains in the order of their ports. A chain climbs the west half of its
# stripe and comes down the east half, or the reverse when its first flop
# lies above the stripe. Every other hop has the whole period.
proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 924 "No scan port $name."
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index in flops of the free flop nearest to a point
proc nearest_flop {flops taken point} {
    lassign $point x y
    set best  -1
    set reach 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {[dict exists $taken $index]} {
            continue
        }
        lassign [lindex $flops $index] - fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $reach} {
            set best  $index
            set reach $distance
        }
    }
    return $best
}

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
    if {$share < 1 || 2 * $share > [llength $flops]} {
        utl::error FLW 922 "Too few chains or flops for the clock domains: [dict keys $domains]."
    }

    # Ports of the domain's chains, west to east
    set ports {}
    for {set chain 0} {$chain < $share} {incr chain} {
        set bit [expr {$port_offset + $granted + $chain}]
        set in_centre [port_centre "scan_in\[$bit\]"]
        lappend ports [list $bit [lindex $in_centre 0] $in_centre [port_centre "scan_out\[$bit\]"]]
    }
    set ports [lsort -real -index 1 $ports]
    incr granted $share

    # First and last flops
    set taken [dict create]
    set ends {}
    foreach port $ports {
        lassign $port bit - in_centre out_centre
        set head [nearest_flop $flops $taken $in_centre]
        dict set taken $head 1
        set tail [nearest_flop $flops $taken $out_centre]
        dict set taken $tail 1
        lappend ends [list [lindex $flops $head] [lindex $flops $tail]]
    }

    # Stripes of the others
    set rest {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {![dict exists $taken $index]} {
            lappend rest [lindex $flops $index]
        }
    }
    set rest  [lsort -integer -index 1 $rest]
    set count [llength $rest]
    for {set stripe 0} {$stripe < $share} {incr stripe} {
        lassign [lindex $ends $stripe] head tail
        set first  [expr {$stripe * $count / $share}]
        set last   [expr {($stripe + 1) * $count / $share - 1}]
        set slice  [lrange $rest $first $last]
        set middle [expr {[llength $slice] / 2}]
        set median [lindex [lsort -integer -index 2 $slice] $middle 2]
        set order  [expr {[lindex $head 2] > $median ? "-decreasing" : "-increasing"}]
        set back   [expr {$order eq "-increasing" ? "-decreasing" : "-increasing"}]
        set out    [lsort -integer $order -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
        set return [lsort -integer $back -index 2 [lrange $slice $middle end]]
        set names  [lmap flop [concat [list $head] $out $return [list $tail]] {lindex $flop 0}]
        lappend chains [list $domain [lindex [lindex $ports $stripe] 0] $names]
    }
}

foreach chain $chains {
    set length [llength [lindex $chain 2]]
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

foreach chain [lsort -integer -index 1 $chains] {
    lassign $chain domain bit names
    set index    [expr {$bit - $port_offset}]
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
}
close $report

utl::info FLW 925 "Stitched $flop_total flops into [llength $chains] chains."
