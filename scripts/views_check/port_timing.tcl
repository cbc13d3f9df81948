# ----------------------------------------------------------------------------
# port_timing.tcl
# Port slack of the routed top or its views
# ----------------------------------------------------------------------------

set session $::env(VIEWS_SESSION)
set corner  $::env(VIEWS_CORNER)

# Port groups, by the ports' names and direction
set groups {
    status_in   in   {status_valid* status_class* status_voq* status_set* status_last*}
    status_out  out  {status_ready}
    grant_out   out  {grant_*}
    axi_in      in   {s_axi_*}
    axi_out     out  {s_axi_*}
    scan_in     in   {scan_in*}
    scan_out    out  {scan_out*}
    reset_in    in   {rst_n axi_rst_n}
}

proc group_ports {direction patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "${direction}put"} {
            lappend found $port
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

if {$session eq "flat"} {
    read_db $::env(VIEWS_DB)
} else {
    foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_TOP)
}

# ----------------------------------------------------------------------------
# Balanced port delays
# ----------------------------------------------------------------------------

# A view has no tree to measure, so its port delays count from the ideal
# edge at the block's clock pin. Every port delay is moved by the flat
# layout's arrival at the SDC's reference register, which the flat session
# wrote: input delays by the late (max) or early (min) arrival, output
# delays back by the early (max) or late (min) one.
if {$session eq "view"} {
    source $::env(VIEWS_SHIFT)

    proc shifted_delay {kind command words} {
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        if {![info exists ::port_shift($clock)]} {
            error "no arrival of $clock from the flat session"
        }
        if {"-max" in $words} {
            set side max
        } elseif {"-min" in $words} {
            set side min
        } else {
            error "set_${kind}_delay without -max or -min cannot be balanced: $words"
        }
        set at -1
        for {set i 0} {$i < [llength $words]} {incr i} {
            if {[string is double -strict [lindex $words $i]]} {
                set at $i
                break
            }
        }
        lassign $::port_shift($clock) early late
        set delay [lindex $words $at]
        if {$kind eq "input"} {
            set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        lset words $at $delay
        uplevel #0 [list $command {*}$words]
    }

    rename set_input_delay  ::unshifted_input_delay
    rename set_output_delay ::unshifted_output_delay
    proc set_input_delay {args}  { shifted_delay input  ::unshifted_input_delay  $args }
    proc set_output_delay {args} { shifted_delay output ::unshifted_output_delay $args }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC is read before the parasitics, as in the routed reports, since the
# SDC takes its reference register when it is read
set ::clock_tree_built [expr {$session eq "flat"}]
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$session eq "flat"} {
    source $::env(VIEWS_RC)
    read_spef $::env(VIEWS_SPEF)
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

if {$session eq "flat"} {
    set out [open $::env(VIEWS_SHIFT) w]
    puts ""
    foreach clock {core_clk axi_clk} {
        if {![info exists ::port_reference_taken($clock)]} {
            error "the SDC took no reference register for $clock"
        }
        set pin   [get_pins $::port_reference_taken($clock)]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts [format "reference %-8s early %.1f late %.1f pin %s" $clock $early $late [get_full_name $pin]]
        puts $out [list set ::port_shift($clock) [list $early $late]]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

proc report_groups {label} {
    foreach {group direction patterns} $::groups {
        set ports [group_ports $direction $patterns]
        foreach {side check} {max setup min hold} {
            if {$direction eq "in"} {
                set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
            }
            if {![llength $paths]} {
                puts [format "%s %-10s %-5s %5d ports  no timed path" $label $group $check [llength $ports]]
                continue
            }
            set path [lindex $paths 0]
            puts [format "%s %-10s %-5s %5d ports  %8.1f  %6.1f  %s -> %s" $label $group $check [llength $ports] \
                      [get_property $path slack] [expr {abs([sta::format_time [$path crpr] 1])}] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

puts ""
puts "Port slack and reconvergence credit, $session, corner $corner (ps)"
report_groups slack

# The flat top takes back the pessimism of the clock path that a launching
# register shares with the reference register, which stands for a register
# outside the block. No view can hold that credit, so the views are
# compared with the flat slack reported again without it.
if {$session eq "flat"} {
    set ::sta_crpr_enabled 0
    puts ""
    puts "Port slack without reconvergence credit, $session, corner $corner (ps)"
    report_groups uncredited
    set ::sta_crpr_enabled 1
}

# ----------------------------------------------------------------------------
# Pins of the layout
# ----------------------------------------------------------------------------

if {$session eq "flat"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   [open $::env(VIEWS_PIN_LIST) w]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$term getName] [[$box getTechLayer] getName] \
                               [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    close $out
}

puts ""
puts "Port timing complete, $session, corner $corner"
