# setup endpoints of a stage at SS, one line each, worst first: STAGE=4_cts ENDPOINTS=FILE
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
open_stage $stage SS
if {$stage ni {3_place_gp 3_place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ni {3_place_gp 3_place}} {
  set_propagated_clock [all_clocks]
}
read_wire_rc
estimate_parasitics -placement

set out [open $::env(ENDPOINTS) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock"
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set clocks [lmap clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    expr {$clock eq "" ? "-" : [get_name $clock]}
  }]
  puts $out [join [list [format %.1f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] {*}$clocks] \t]
}
close $out
