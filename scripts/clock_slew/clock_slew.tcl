# ----------------------------------------------------------------------------
# clock_slew.tcl
# Slew at every pin of the clock tree against its limit
# ----------------------------------------------------------------------------

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [env_list SLEW_LIBS] {
    read_liberty $lib
}
foreach netlist [env_list SLEW_NETLISTS] {
    read_verilog $netlist
}
# A top keeps its hierarchy, so that each tile's parasitics can be read by
# its instance path
if {[env_list SLEW_BLOCK_SPEF] ne ""} {
    link_design -hier $::env(SLEW_TOP)
} else {
    link_design $::env(SLEW_TOP)
}

if {[env_list SLEW_SPEF] ne ""} {
    read_spef $::env(SLEW_SPEF)
}
foreach {instance spef} [env_list SLEW_BLOCK_SPEF] {
    read_spef -path $instance $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock-path limits of the SDC are noted as it sets them, since the timer
# offers no query for them
set sdc_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
    global sdc_limits
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend sdc_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_max_transition {*}$args]
}

set clock_tree_built 1
foreach sdc [env_list SLEW_SDC] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The library limit holds at every pin. The register limit holds at the
# clock pins of registers and only where it is given (typical corner).
set tree_limit $::env(SLEW_LIBRARY_PS)
foreach limit $sdc_limits {
    set tree_limit [expr {min($tree_limit, $limit)}]
}
set register_limit [env_list SLEW_REGISTER_PS]

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# A pin belongs to the tree when a clock reaches it as a clock: the source
# port, buffer and inverter pins, both sides of each clock gate and mux,
# and the register clock pins
set tree {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] ne "" && ![get_property $pin is_hierarchical]} {
        lappend tree $pin
    }
}
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}

set report [open $::env(SLEW_TABLE) w]
puts $report "pin\tcell\tkind\tslew_ps\tlimit_ps\tverdict"

set counts {}
set worst {}
set over 0
foreach pin $tree {
    set name [get_full_name $pin]
    set cell [get_property [get_property $pin instance] ref_name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]

    if {[dict exists $registers $name]} {
        set kind register
    } elseif {[get_property [get_property $pin instance] is_clock_gate]} {
        set kind gate
    } elseif {[get_property [get_property $pin instance] is_buffer] || [get_property [get_property $pin instance] is_inverter]} {
        set kind buffer
    } else {
        set kind other
    }

    set limit $tree_limit
    if {$kind eq "register" && $register_limit ne ""} {
        set limit [expr {min($limit, $register_limit)}]
    }
    set verdict ok
    if {$slew > $limit} {
        set verdict OVER
        incr over
    }
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $name $cell $kind $slew $limit $verdict]

    dict incr counts $kind
    if {![dict exists $worst $kind] || $slew - $limit > [lindex [dict get $worst $kind] 1] - [lindex [dict get $worst $kind] 2]} {
        dict set worst $kind [list $name $slew $limit]
    }
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set sdc_text [expr {[llength $sdc_limits] ? "[join $sdc_limits {, }] ps" : "none"}]
puts ""
puts "Clock tree slew, mode $mode, corner $corner"
puts "  SDC clock-path limit: $sdc_text"
puts [format "  %-8s  %6s  %8s  %8s  %s" kind pins slew_ps limit_ps "worst pin"]
foreach kind {buffer gate other register} {
    if {![dict exists $counts $kind]} continue
    lassign [dict get $worst $kind] name slew limit
    puts [format "  %-8s  %6d  %8.1f  %8.1f  %s" $kind [dict get $counts $kind] $slew $limit $name]
}

# A tree with no register pin was not traced, which must not pass
puts ""
set row "$mode $corner pins [llength $tree] over $over"
if {![dict exists $counts register]} {
    puts "CLOCK SLEW FAIL $row, no register clock pin found"
    exit 1
}
if {$over > 0} {
    puts "CLOCK SLEW FAIL $row"
    exit 1
}
puts "CLOCK SLEW PASS $row"
