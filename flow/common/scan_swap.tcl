# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flip-flops by scan flip-flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Flops that the level keeps out of the chains, such as reset synchronizers
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

set enable_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, and the same polarity at QN.
# The swap makes a new instance of the same name, because the master of an
# instance can only change to one with the same pins.
set swapped  0
set kept     0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No scan twin of $master for $name."
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every other register kind lacks a scan twin and would leave a hole in the
# chains, unless the level lists it as excluded. Macros (hardened blocks and
# SRAMs) carry no scan flop of this level and are passed over.
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
        set listed 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend unscanned "[$inst getName] ([$master getName])"
        }
    }
}
if {[llength $unscanned] > 0} {
    utl::error FLW 912 "Registers without a scan twin: [join [lrange $unscanned 0 9] {, }]"
}
if {$swapped == 0} {
    utl::error FLW 913 "No flip-flop was swapped for a scan flip-flop."
}
utl::info FLW 914 "Swapped $swapped flip-flops for scan flip-flops, kept $kept out of the chains."
