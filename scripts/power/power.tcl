# ----------------------------------------------------------------------------
# power.tcl
# Cell power of a routed netlist from simulated activity
# ----------------------------------------------------------------------------

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [env_list POWER_LIBS] {
    read_liberty $lib
}
foreach netlist [env_list POWER_NETLISTS] {
    read_verilog $netlist
}

# The hierarchy is kept so that each block's parasitics can be read by its
# instance path. A timer whose link has no -hier keeps it anyway.
if {[catch {link_design -hier $::env(POWER_TOP)}]} {
    link_design $::env(POWER_TOP)
}

if {[env_list POWER_SPEF] ne ""} {
    read_spef $::env(POWER_SPEF)
}
foreach {instance spef} [env_list POWER_BLOCK_SPEF] {
    read_spef -path $instance $spef
}

set clock_tree_built $::env(POWER_TREE_BUILT)
read_sdc $::env(POWER_SDC)

# A clock net without its tree has slews of nanoseconds, which would swamp
# the registers' internal power. Until the tree is built the clocks stay
# ideal, with the slew that the tile's tree gives its registers, and the
# tree's own power is missing.
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition $::env(POWER_IDEAL_SLEW) [all_clocks]
}

# ----------------------------------------------------------------------------
# Power by scope
# ----------------------------------------------------------------------------

# Each scope's file holds every pin of the design, so a new read replaces
# all activity of the last one. The count is taken from read_saif's own
# message, because annotation that an earlier read left would otherwise
# be counted again.
set result [open $::env(POWER_RESULT) w]
puts $result "scope\tpins\tannotated\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tmacro_mw\tpad_mw"

# Leaf cells of every block, for the report by instance
set instance_report [env_list POWER_INSTANCES]
if {$instance_report ne ""} {
    set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
    close [open $instance_report w]
}

foreach scope [env_list POWER_SCOPES] {
    sta::redirect_string_begin
    read_saif -scope $scope $::env(POWER_SAIF)
    set message [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin} $message -> annotated]} {
        set annotated 0
    }

    sta::redirect_string_begin
    report_activity_annotation
    set counts [sta::redirect_string_end]
    set pins 0
    foreach line [split $counts "\n"] {
        if {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
            incr pins $count
        }
    }

    sta::redirect_string_begin
    report_power -format json -digits 6
    set report [sta::redirect_string_end]

    # Groups of the report in watts
    set power {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        regexp "\"$group\": \{(\[^\}\]*)\}" $report -> body
        foreach kind {internal switching leakage total} {
            regexp "\"$kind\": (\[-0-9.eE+\]+)" $body -> value
            dict set power $group $kind $value
        }
    }

    set row [list $scope $pins $annotated]
    foreach kind {internal switching leakage total} {
        lappend row [format %.6f [expr {1e3 * [dict get $power Total $kind]}]]
    }
    lappend row [format %.6f [expr {1e3 * [dict get $power Macro total]}]]
    lappend row [format %.6f [expr {1e3 * [dict get $power Pad total]}]]
    puts $result [join $row "\t"]

    puts "power $scope: [format %.3f [expr {1e3 * [dict get $power Total total]}]] mW,\
          $annotated of $pins pins annotated"

    # Each cell's power, under a line that names the scope
    if {$instance_report ne ""} {
        set handle [open $instance_report a]
        puts $handle "scope $scope"
        close $handle
        report_power -instances $leaves -digits 6 >> $instance_report
    }
}

close $result
