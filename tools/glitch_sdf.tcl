# laypnr tools/glitch_sdf.tcl, with GLITCH_TOP, GLITCH_NETLIST, GLITCH_SDC, GLITCH_SPEF and GLITCH_SDF set,
# and GLITCH_MACROS naming the Liberty of any hardened block below the level
source flow/kit.tcl
foreach lib [kit_libs TT {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(GLITCH_MACROS)] ? $::env(GLITCH_MACROS) : ""}]]] {
    read_liberty $lib
}
read_verilog $::env(GLITCH_NETLIST)
link_design $::env(GLITCH_TOP)

# functional mode with the routed wires
read_sdc $::env(GLITCH_SDC)
# typical delays, so the constraints' variation derates are taken off again
unset_timing_derate
read_spef $::env(GLITCH_SPEF)
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_clock_latency
write_sdf -divider . $::env(GLITCH_SDF)
