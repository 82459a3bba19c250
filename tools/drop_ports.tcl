# tclsh tools/drop_ports.tcl IN.v OUT.v TOP PORT..
# Copies a netlist with outputs of the top module turned into plain wires, for an equivalence
# check against a reference that lacks them (scan outputs, which the RTL ties low).
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text whole list]} {
    puts stderr "no module $top in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "$top has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]
    if {![regsub "\\n(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $text "\n\\1wire\\2" text]} {
        puts stderr "$top declares no output $port"
        exit 1
    }
}
regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text whole list
set text [string replace $text {*}$list [join $names ", "]]

set file [open $target w]
puts -nonewline $file $text
close $file
