source [file join [file dirname [info script]] common.tcl]

open_stage_corners 5_1_grt {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# a route that has not closed by the time limit stops with its violations, and the stage fails below
tee -variable route_log [list detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  error "detailed route: no violation count in the log"
}
set violations [lindex $counts end]
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]
set faults [check_wiring]
set summary [open $reports/5_2_summary.txt w]
puts $summary "detailed route: $violations violations, $antennas antenna violations, $faults wiring faults"
close $summary
puts [exec cat $reports/5_2_summary.txt]

save_stage 5_2_route
if {$violations > 0 || $antennas > 0} {
  error "detailed route: $violations violations and $antennas antenna violations left, see $reports/5_2_route_drc.rpt"
}
