source [file join [file dirname [info script]] .. common.tcl]

# the swapped database as the final one: fill and wires are release 1.1's, so nothing is placed or routed
open_stage_corners $::env(FINAL_FROM) {SS FF}
set reports $build/reports
check_placement -verbose
save_stage 6_final

# the layout's own extraction, for the views and the hand-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set summary [open $reports/6_final_summary.txt w]
puts $summary "extracted: [timing_figures]"
close $summary
puts [exec cat $reports/6_final_summary.txt]
foreach corner {SS FF} {
  report_clock_latency -include_internal_latency -scenes $corner > $reports/6_final_latency_$corner.txt
  report_clock_skew -setup -scenes $corner >> $reports/6_final_latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/6_final_hold_$corner.txt
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_utilization $reports/6_final_utilization.txt
