# ----------------------------------------------------------------------------
# pins.tcl
# Tile pins along the spine-facing edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# Every bus is spread in bit order over the whole south edge, which faces the
# spine in both rows (R0 and MX). The spine lanes fan out to the whole tile,
# so no group is kept to one end.
set groups {
    spine_in
    status_valid status_class status_voq status_set status_last
    spine_out
    age_mask age_output age_class age_valid visit_output visit_valid
    scan_in scan_out
    tile_id
    clk reset slot_start spine_request_hit spine_grant_any scan_en
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

set ranked {}
set group_order 0
foreach group $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group || [string match "${group}\\\[*\\\]" $name]} {
            lappend bits [list [bit_index $name] $name]
        }
    }
    if {[llength $bits] == 0} {
        utl::error FLW 901 "No tile port matches the pin group $group."
    }
    set bits  [lsort -integer -index 0 $bits]
    set count [llength $bits]
    for {set i 0} {$i < $count} {incr i} {
        lappend ranked [list [expr {($i + 0.5) / $count}] $group_order $i [lindex $bits $i 1]]
    }
    incr group_order
}
set ranked [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $ranked]]]

set placed [llength $ranked]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
    utl::error FLW 902 "Pin groups hold $placed of $ports tile ports."
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# The 937 pins on 85.1 um give 11.0 pins a micron, more than one layer takes.
# Pins alternate between M3 and M5, both vertical, so each layer carries one
# pin every 0.18 um (five M3 tracks, almost four M5 tracks).
set layers     {M3 M5}
set pin_length 0.216

set x_low  [$die xMin]
set x_high [$die xMax]
set y_low  [$die yMin]
set dbu    [$tech getDbUnitsPerMicron]
set step   [expr {double($x_high - $x_low) / $placed}]

proc track_near {layer x} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count spacing
    set track [expr {round(double($x - $origin) / $spacing)}]
    set track [expr {max(0, min($count - 1, $track))}]
    return [expr {$origin + $track * $spacing}]
}

set slot 0
foreach entry $ranked {
    set name  [lindex $entry 3]
    set layer [$tech findLayer [lindex $layers [expr {$slot % 2}]]]
    set x     [track_near $layer [expr {round($x_low + ($slot + 0.5) * $step)}]]
    set width [expr {double([$layer getWidth]) / $dbu}]

    place_pin -pin_name $name \
        -layer [$layer getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y_low) / $dbu + $pin_length / 2}]] \
        -pin_size [list $width $pin_length] \
        -force_to_die_boundary

    incr slot
}

utl::info FLW 903 "Placed $placed tile pins on the south edge, on M3 and M5."
