source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Detailed route of the nets that the change rewired, the others keeping their wires. The setup and hold
# steps first repair on extracted wires, setup at SS or hold at FF in a session of its own as sign-off reads
# them, at every endpoint, since new loads move the latency of existing sinks too. New cells and those that
# the repair resizes move; the rest of the base stays locked.
set step $::env(ECO_STEP)
set corners [dict get {route {SS FF} setup SS hold FF} $step]
open_stage_corners $::env(ECO_FROM) $corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc route_once {} {
  global reports route_time_limit step
  tee -variable route_log [list detailed_route -output_drc $reports/eco_${step}_drc.rpt -droute_time_limit $route_time_limit -verbose 1]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "eco route: no violation count in the log"
  }
  lindex $counts end
}

set report [open $reports/eco_$step.txt w]
if {$step ne "route"} {
  extract_parasitics -ext_model_file $rcx_rules
  puts $report "before: [timing_figures]"

  # the cells of the base, but for those that the change brought
  set added {}
  foreach earlier [dict get {setup {netlist} hold {netlist setup}} $step] {
    set input [open $reports/eco_cells_$earlier.tsv]
    while {[gets $input line] >= 0} {
      lassign [split $line \t] kind name master
      if {$kind ne "removed"} {
        dict set added $name 1
      }
    }
    close $input
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$step eq "setup"} {
    repair_electrical
    repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_vt_swap
    if {[sta::worst_slack_cmd max] < 0} {
      unset_dont_use $slvt_cells
      set_dont_use $dont_use_cells
      repair_timing -setup -setup_margin $setup_margin -skip_size_down
      set_dont_use $slvt_cells
    }
    puts [hold_slvt_share]
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }

  # cells that the repair sized again may move to fit
  foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
}

set violations [route_once]
for {set call 2} {$violations > 0 && $call <= $eco_route_calls} {incr call} {
  set violations [route_once]
}
set antennas [check_antennas -report_file $reports/eco_${step}_antennas.txt]
if {$antennas > 0} {
  repair_antennas
  set violations [route_once]
  set antennas [check_antennas -report_file $reports/eco_${step}_antennas.txt]
}
set faults [check_wiring]

extract_parasitics -ext_model_file $rcx_rules
puts $report "detailed route: $violations violations, $antennas antenna violations, $faults wiring faults"
puts $report "after: [timing_figures]"

# what this step added, resized or removed
if {$step ne "route"} {
  set lists [open $reports/eco_cells_$step.tsv w]
  set counts {added 0 resized 0 removed 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      puts $lists "added\t$name\t[[$inst getMaster] getName]"
      dict incr counts added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $lists "resized\t$name\t[[$inst getMaster] getName]"
      dict incr counts resized
    }
  }
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
      puts $lists "removed\t$name\t$master"
      dict incr counts removed
    }
  }
  close $lists
  puts $report "repair: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts removed] removed"
}
close $report
puts [exec cat $reports/eco_$step.txt]
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/eco_${step}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/eco_${step}_hold_$corner.txt
}

save_stage $::env(ECO_STAGE)
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "eco route: $violations violations, $antennas antenna violations and $faults wiring faults left"
}
