source [file join [file dirname [info script]] common.tcl]

open_stage 3_place_gp SS
read_sdc $::env(SDC)
read_wire_rc
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports

proc setup_figures {} {
  format "WNS %.1f ps, TNS %.1f ps, %d endpoints failing" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [sta::endpoint_violation_count max]
}

# electrical repair: slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
repair_design
set before_repair "after repair_design: [setup_figures]"

# setup repair on LVT and RVT, once more after legalization where that moved repeaters in the channels,
# and again with SLVT only where paths still fail
# Each repair sizes every cell at once, so a pass with SLVT from the start took a third of the cells
# to SLVT for a miss of a few picoseconds.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup
  set_dont_use $slvt_cells
}

set slvt_share [hold_slvt_share]
regexp {of (\d+) cells} $slvt_share -> logic_cells

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/3_place_setup.txt
report_tns > $reports/3_place_tns.txt
report_wns >> $reports/3_place_tns.txt
report_worst_slack -max >> $reports/3_place_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt
report_utilization $reports/3_place_utilization.txt
set placed "placed: [setup_figures]"
set summary [open $reports/3_place_summary.txt w]
puts $summary [join [list $before_repair $placed $slvt_share "cells $logic_cells, [exec cat $reports/3_place_utilization.txt]"] \n]
close $summary
puts [exec cat $reports/3_place_summary.txt]

# the 20 worst endpoints for the module report: slack, ends, logic levels, wire delay and distance
proc point_of {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [um [$box xCenter]] [um [$box yCenter]]
}
set out [open $reports/3_place_paths.tsv w]
puts $out "# $design $placed"
puts $out "# $before_repair"
puts $out "# $slvt_share"
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tarrival_ps\tlevels\twire_ps\tdistance_um"
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set levels 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } elseif {$previous ne ""} {
      incr levels
    }
    set previous $arrival
  }
  lassign [point_of $start] x0 y0
  lassign [point_of $end] x1 y1
  set clocks [lmap clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    expr {$clock eq "" ? "-" : [get_name $clock]}
  }]
  puts $out [join [list [format %.1f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] {*}$clocks \
    [format %.1f $previous] $levels [format %.1f $wire] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] \t]
}
close $out

save_stage 3_place

# congestion estimate only; the routes are not kept
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+(\S+)\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> usage horizontal vertical overflow]} {
  error "place: no congestion table in the global route's log"
}
set tightest ""
regexp {Tightest area[^\n]*} $route_log tightest
set summary [open $reports/3_place_summary.txt a]
puts $summary "global route: usage $usage, overflow $overflow ($horizontal horizontal, $vertical vertical); $tightest"
close $summary
