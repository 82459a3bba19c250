source [file join [file dirname [info script]] common.tcl]

open_stage_corners $::env(FINAL_FROM) {SS FF}
set reports $build/reports

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database goes out before extraction, which drops the router's patches
save_stage 6_final

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isFiller]} {
    incr logic_cells
  }
}
set summary [open $reports/6_final_summary.txt w]
puts $summary "extracted: [timing_figures]"
puts $summary "cells $logic_cells, [exec cat $build/reports/5_2_summary.txt]"
close $summary
puts [exec cat $reports/6_final_summary.txt]
foreach corner {SS FF} {
  # with each partition's own tree, as its timing view gives it
  report_clock_latency -include_internal_latency -scenes $corner > $reports/6_final_latency_$corner.txt
  report_clock_skew -setup -scenes $corner >> $reports/6_final_latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/6_final_hold_$corner.txt
}
# scan_en too, which case analysis would hide
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_utilization $reports/6_final_utilization.txt
