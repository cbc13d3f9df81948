# ----------------------------------------------------------------------------
# remove_ports.tcl
# Copy of a netlist with some output ports made wires
# ----------------------------------------------------------------------------

lassign $argv in_file out_file top
set ports [lrange $argv 3 end]

set channel [open $in_file r]
set text    [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Port list
# ----------------------------------------------------------------------------

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
    puts stderr "remove_ports: no module $top in $in_file"
    exit 1
}
lassign $header first last
set port_list [string range $text $first $last]

foreach port $ports {
    set before $port_list
    regsub "\\(\\s*$port\\s*,\\s*" $port_list "(" port_list
    regsub ",\\s*$port\\s*(\[,)\])" $port_list {\1} port_list
    if {$port_list eq $before} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
}
set text [string replace $text $first $last $port_list]

# ----------------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------------

# The nets stay, so whatever drove the port still has a load to name
foreach port $ports {
    set count [regsub "\\n(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text "\n\\1wire\\2" text]
    if {$count != 1} {
        puts stderr "remove_ports: no single output declaration of $port"
        exit 1
    }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
