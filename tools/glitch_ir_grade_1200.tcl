# laypnr tools/glitch_ir_grade_1200.tcl, with LEVEL, BUILD_DIR (the level's routed build), GLITCH_DB, GLITCH_IR_POWER
# and GLITCH_IR_OUT set, as glitch_ir.tcl with the speed grade's settings, since its top has a bump file of its own
source grade_1200/flow/kit.tcl
source grade_1200/flow/$::env(LEVEL)/settings.tcl
foreach lib [kit_libs TT {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach lib [dict get $block_libs TT] {
    read_liberty $lib
}
read_db $::env(GLITCH_DB)
source $rc_script
foreach {layer resistance} $power_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]
set out $::env(GLITCH_IR_OUT)
file mkdir $out

# the power of each instance, glitches included
set power [dict create]
set table [open $::env(GLITCH_IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    dict set power $name $watts
}
close $table
set given 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} continue
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr given
}
if {$given != [dict size $power]} {
    error "glitch ir: [expr {[dict size $power] - $given}] instances of the power table are not in the layout"
}
puts [format "POWER %d instances, %.3f mW" $given [expr {1e3 * $total}]]

# sources: the bumps at the top, the straps of the partition's own grid below
set sources {}
if {[info exists bump_file]} {
    set points {VDD {} VSS {}}
    foreach line [split [read [open $bump_file]] \n] {
        regexp {^sources\.(\w+) =} $line -> net_name
        if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
            dict lappend points $net_name [list $x $y]
        }
    }
    foreach net_name {VDD VSS} {
        set file $out/$net_name.vsrc
        set vsrc [open $file w]
        set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
        foreach point [dict get $points $net_name] {
            puts $vsrc "[join $point {, }], $m9_width, $volts"
        }
        close $vsrc
        dict set sources $net_name [list -vsrc $file]
    }
} else {
    foreach net_name {VDD VSS} {
        dict set sources $net_name {-source_type STRAPS}
    }
}

# drops at this power, which the maps scale to 1.25 times it
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name {*}[dict get $sources $net_name] -voltage_file $out/$net_name.voltage.csv
}
