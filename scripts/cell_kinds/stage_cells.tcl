# ----------------------------------------------------------------------------
# stage_cells.tcl
# Instances, pins and ports of one stage database
# ----------------------------------------------------------------------------

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   [open $::env(CELLS_OUT) w]

# ----------------------------------------------------------------------------
# Instances and their signal pins
# ----------------------------------------------------------------------------

set written 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] \
        [format %.6f $area]] "\t"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] \
            [$iterm getIoType] [$net getName]] "\t"]
    }
    incr written
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}

# ----------------------------------------------------------------------------
# Macro masters
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        set pins [lmap mterm [$master getMTerms] {$mterm getName}]
        puts $out [join [list master [$master getName] \
            [format %.3f [expr {double([$master getWidth]) / $dbu}]] \
            [format %.3f [expr {double([$master getHeight]) / $dbu}]] {*}[lsort $pins]] "\t"]
    }
}

puts $out "end\t$written"
close $out
puts "Stage [$block getName]: $written instances written"
