# ----------------------------------------------------------------------------
# flat_timing.tcl
# Top timed flat with every tile's netlist and parasitics
# ----------------------------------------------------------------------------

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set paths  $::env(FLAT_PATHS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [env_list FLAT_LIBS] {
    read_liberty $lib
}
foreach netlist [env_list FLAT_NETLISTS] {
    read_verilog $netlist
}
# Each tile's parasitics are read by its instance path, which needs the
# hierarchy. A timer whose link has no -hier keeps it anyway.
if {[catch {link_design -hier $::env(FLAT_TOP)}]} {
    link_design $::env(FLAT_TOP)
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the SDC takes
# from the parasitics, so they are read first. The SDC's output loads then
# need the top's parasitics read once more, or those nets are timed
# without them.
if {[env_list FLAT_SPEF] ne ""} {
    read_spef $::env(FLAT_SPEF)
}
foreach instance [env_list FLAT_BLOCKS] {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# The port budgets count from the register that the top alone takes, which
# port_reference.tcl found with the tiles as macros
source $::env(FLAT_REFERENCE)
foreach clock [array names ::port_reference] {
    puts "Port reference of $clock: $::port_reference($clock)"
}

set clock_tree_built $::env(FLAT_TREE_BUILT)
foreach sdc [env_list FLAT_SDC] {
    read_sdc $sdc
}

# Until the top has its clock tree, all clocks stay ideal, in the tiles as
# well, as if the top's tree balanced the tiles' insertion delay against
# its own registers.
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {[env_list FLAT_SPEF] ne ""} {
    read_spef $::env(FLAT_SPEF)
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc capture {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

proc figure {text} {
    if {[regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        return $value
    }
    error "no figure in '$text'"
}

set setup_wns [figure [capture {report_worst_slack -max -digits 1}]]
set setup_tns [figure [capture {report_tns -max -digits 1}]]
set hold_wns  [figure [capture {report_worst_slack -min -digits 1}]]
set hold_tns  [figure [capture {report_tns -min -digits 1}]]

puts ""
puts "Flat timing, mode $mode, corner $corner (ps)"
puts [format "  %-6s  %10s  %12s" check wns tns]
puts [format "  %-6s  %10.1f  %12.1f" setup $setup_wns $setup_tns]
puts [format "  %-6s  %10.1f  %12.1f" hold $hold_wns $hold_tns]

proc report_paths {title ends} {
    puts ""
    puts $title
    puts [format "  %9s  %-60s  %s" slack startpoint endpoint]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop  [get_full_name [get_property $end endpoint]]
        puts [format "  %9.1f  %-60s  %s" [get_property $end slack] $start $stop]
    }
    if {[llength $ends] == 0} {
        puts "  none found"
    }
}

foreach {side label} {max setup min hold} {
    report_paths "Worst $label paths" \
        [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
}

# ----------------------------------------------------------------------------
# Paths across tile boundaries
# ----------------------------------------------------------------------------

# A flat top always has such paths, so finding none means that the tiles
# were not linked as netlists
set missing {}
set boundary {}
foreach instance [env_list FLAT_BLOCKS] {
    foreach pin [get_pins $instance/*] {
        lappend boundary $pin
    }
}

foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side \
                  -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    report_paths "Worst $label paths across a tile boundary" $ends
    if {[llength $ends] == 0} {
        lappend missing $label
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
set row [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
             $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $missing] > 0} {
    puts "FLAT TIMING FAIL $row, no [join $missing { or }] path crosses a tile boundary"
    exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT TIMING FAIL $row"
    exit 1
}
puts "FLAT TIMING PASS $row"
