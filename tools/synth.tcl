# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_OUT_DIR)
set top     $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library read sets the units (ps, fF), so the LVT cells come first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and the small x1p and xp cells crowd pins
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and are never joined or inverted, so that the
# netlist pairs register by register with the RTL and every scan flop holds
# the value that the RTL names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of the RTL stay, also those whose enable is constant at this
# setting of CLASSES
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check of the later netlists
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v

# Black boxes lose their parameter values in the netlist, which the router,
# the equivalence check and sign-off read as plain structure. Each box is a
# level hardened with the same parameters as this one.
if {[llength $::env(SYNTH_BLACKBOXES)] > 0} {
    set netlist_file [open $out_dir/$top.v r]
    set netlist [read $netlist_file]
    close $netlist_file
    foreach module $::env(SYNTH_BLACKBOXES) {
        regsub -all -line "^(\\s*$module) #\\(.*\\) (\\S+ \\()$" $netlist {\1 \2} netlist
    }
    set netlist_file [open $out_dir/$top.v w]
    puts -nonewline $netlist_file $netlist
    close $netlist_file
}

report_results          > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate         > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
write_register_record -flat $out_dir/registers.tsv
