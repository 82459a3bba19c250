# laypnr tools/glitch_power.tcl, with GLITCH_TOP, GLITCH_NETLIST, GLITCH_SDC, GLITCH_SPEF, GLITCH_ACTIVITY
# and GLITCH_POWER set, and GLITCH_MACROS naming the Liberty of any hardened block below the level
source flow/kit.tcl
foreach lib [kit_libs TT {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(GLITCH_MACROS)] ? $::env(GLITCH_MACROS) : ""}]]] {
    read_liberty $lib
}
read_verilog $::env(GLITCH_NETLIST)
link_design $::env(GLITCH_TOP)
read_sdc $::env(GLITCH_SDC)
unset_timing_derate
read_spef $::env(GLITCH_SPEF)

# activity of each net, in transitions per period of core_clk, on its pins and ports
set clock core_clk
set nets 0
set missing 0
set activity [open $::env(GLITCH_ACTIVITY)]
while {[gets $activity line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name transitions duty
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        incr missing
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $transitions -duty $duty -clock $clock
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -activity $transitions -duty $duty -clock $clock
    }
    incr nets
}
close $activity
puts "ACTIVITY $nets nets set, $missing names not in the netlist"
# a few names are port aliases of nets under other names, more means a dump of another netlist
if {$nets == 0 || $missing * 100 > $nets} {
    error "glitch power: $missing of [expr {$nets + $missing}] nets of the activity are not in the netlist"
}

# power of each instance
set table [open $::env(GLITCH_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
