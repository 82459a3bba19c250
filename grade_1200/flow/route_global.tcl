source [file join [file dirname [info script]] common.tcl]

open_stage_corners 4_cts {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# overflow is judged here, before detailed routing
proc route_figures {log} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+(\S+)\s+(\d+) /\s+(\d+) /\s+(\d+)} $log -> usage horizontal vertical overflow]} {
    error "global route: no congestion table in the log"
  }
  list $usage $overflow
}
tee -variable route_log [list global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose]
lassign [route_figures $route_log] usage overflow
if {$overflow > 0} {
  error "global route: overflow $overflow, see $reports/5_1_congestion.rpt"
}
estimate_parasitics -global_routing
set routed "global route: usage $usage, overflow $overflow; [timing_figures]"
puts $routed

# repair on the global routes, then route again from scratch, which takes seconds here
# The new routes can undo some of the repair, so a second round follows where they did.
foreach round {1 2} {
  repair_electrical
  set slvt_share [repair_setup $setup_margin]
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  detailed_placement
  check_placement -verbose
  tee -variable route_log [list global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose]
  lassign [route_figures $route_log] usage overflow
  if {$overflow > 0} {
    error "global route: overflow $overflow after the repairs, see $reports/5_1_congestion.rpt"
  }
  estimate_parasitics -global_routing
  puts "repair round $round: [timing_figures]"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
}

# the kit's technology LEF has no antenna rules and no diode cell, so this only confirms that none applies
set antennas [check_antennas -report_file $reports/5_1_antennas.txt]

set summary [open $reports/5_1_summary.txt w]
puts $summary $routed
puts $summary "repaired in $round rounds: usage $usage, overflow $overflow, antenna violations $antennas; [timing_figures]"
puts $summary $slvt_share
close $summary
puts [exec cat $reports/5_1_summary.txt]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/5_1_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/5_1_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt

save_stage 5_1_grt
