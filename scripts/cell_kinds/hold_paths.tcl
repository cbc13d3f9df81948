# ----------------------------------------------------------------------------
# hold_paths.tcl
# Worst hold path through every hold buffer
# ----------------------------------------------------------------------------

# The written constraints name the slow corner's libraries (driving cells),
# so both corners are read and hold is taken at the fast one.
define_corners slow fast
foreach lib $::env(CELLS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CELLS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CELLS_DB)
read_spef $::env(CELLS_SPEF)
read_sdc $::env(CELLS_SDC)

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set out [open $::env(CELLS_OUT) w]
set written 0
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set worst ""
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach path [find_timing_paths -path_delay min -corner fast -through $output \
                          -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        puts $out [join [list path $name - - -] "\t"]
    } else {
        puts $out [join [list path $name \
            [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] \
            [format %.2f [get_property $worst slack]]] "\t"]
    }
    incr written
}
puts $out "end\t$written"
close $out
puts "Hold paths of $written hold buffers written"
