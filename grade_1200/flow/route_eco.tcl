source [file join [file dirname [info script]] common.tcl]

open_stage_corners 5_2_route {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_3_eco_before.spef
read_spef $build/5_3_eco_before.spef

# Hold buffers in front of a die output are trimmed, last first, while the output keeps its hold margin and a
# guard. Flat timing moves the outputs' reference register by 15 to 30 ps against the top alone, and hold
# repair on the estimated wires left up to five buffers where the routed path needed none.
proc min_arrival {pin} {
  tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}
set report [open $reports/5_3_eco.txt w]
set trimmed {}
set touched {}
foreach port [get_ports -filter "direction == output"] {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    if {![regexp {^hold\d+$} [get_full_name $inst]]} break
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set delay [expr {[min_arrival $driver] - [min_arrival $input]}]
    set slack [get_property $driver slack_min]
    if {$slack - $delay < $hold_margin + $eco_hold_guard} break
    lappend touched [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $driver]]
    set name [get_full_name $inst]
    remove_buffers [list $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "route eco: $name was not removed"
    }
    lappend trimmed $name
    puts $report [format "%s: %s removed, hold slack %.1f ps, its delay %.1f ps" [get_full_name $port] $name $slack $delay]
  }
}

# Hold buffers behind a die input are trimmed, first after the port, while a path through it misses setup at
# SS. Repair at the tree left up to eight of them (226 ps at SS) ahead of the slices' stream inputs, where the
# routed layout needed fewer, and setup missed by 22 ps. A buffer is kept where its load is not a buffer, so
# that every input still meets one at its port.
foreach port [get_ports -filter "direction == input"] {
  while 1 {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} break
    set inst [get_cells -of_objects $loads]
    if {![regexp {^hold\d+$} [get_full_name $inst]]} break
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set next [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $next] != 1 || ![string match BUF* [get_property [get_cells -of_objects $next] ref_name]]} break
    if {[get_property $output slack_max] >= $eco_input_setup_target} break
    set delay [expr {[min_arrival $output] - [min_arrival $loads]}]
    set slack [get_property $output slack_min]
    if {$slack - $delay < $hold_margin + $eco_input_hold_guard} break
    lappend touched [get_full_name [get_nets -of_objects $loads]] [get_full_name [get_nets -of_objects $output]]
    set name [get_full_name $inst]
    remove_buffers [list $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "route eco: $name was not removed"
    }
    lappend trimmed $name
    puts $report [format "%s: %s removed, hold slack %.1f ps, its delay %.1f ps" [get_full_name $port] $name $slack $delay]
  }
}

# Hold buffers on a path under the setup target at SS are trimmed one at a time while it stays under and hold
# through the buffer stays above the floor. The target leaves room for the Vt stage's tolerance. The floor is
# high because flat timing read the slices' stream inputs about 38 ps closer to a hold miss at FF than the top
# on the partitions' views does.
set setup_paths [find_timing_paths -path_delay max -group_path_count $eco_trim_paths -endpoint_path_count 1 -slack_max $eco_trim_setup_target]
foreach path $setup_paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  while 1 {
    set worst [find_timing_paths -path_delay max -to [get_pins $endpoint]]
    if {[get_property $worst slack] >= $eco_trim_setup_target} break
    set chosen ""
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![regexp {^hold\d+$} [get_full_name $inst]] || [get_property $pin direction] ne "output"} continue
      set input [get_pins -of_objects $inst -filter "direction == input"]
      if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]} continue
      set delay [expr {[min_arrival $pin] - [min_arrival $input]}]
      if {[get_property $pin slack_min] - $delay >= $eco_trim_hold_floor} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} break
    set input [get_pins -of_objects $chosen -filter "direction == input"]
    set output [get_pins -of_objects $chosen -filter "direction == output"]
    set hold [get_property $output slack_min]
    lappend touched [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]
    set name [get_full_name $chosen]
    remove_buffers [list $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "route eco: $name was not removed"
    }
    lappend trimmed $name
    puts $report [format "%s: %s removed from a path at %.1f ps, hold slack %.1f ps" $endpoint $name \
      [get_property $worst slack] $hold]
  }
}
puts $report "trimmed [llength $trimmed] hold buffers"
close $report
puts [exec cat $reports/5_3_eco.txt]

# the nets that lost a buffer are routed again, the rest keep their wires
if {[llength $trimmed]} {
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  tee -variable route_log [list detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "route eco: no violation count in the log"
  }
  set violations [lindex $counts end]
} else {
  set violations 0
}
set antennas [check_antennas -report_file $reports/5_3_antennas.txt]
set faults [check_wiring]
set summary [open $reports/5_3_summary.txt w]
puts $summary "detailed route: $violations violations, $antennas antenna violations, $faults wiring faults"
close $summary
puts [exec cat $reports/5_3_summary.txt]

save_stage 5_3_eco
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "route eco: $violations violations, $antennas antenna violations and $faults wiring faults left"
}
