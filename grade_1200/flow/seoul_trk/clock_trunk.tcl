# core_clk trunk from the pin at the mouth of H along H, with a tap where it crosses C1 and C2
# The top's registers hang on the tree that the tree builder made from the same pin. Each tap is delayed
# below so that the partition's own tree brings its registers near the mean arrival of the top's registers.
set partitions [partitions_by_camera $partition_master]
set boxes [dict map {camera inst} $partitions { $inst getBBox }]
set h_middle [expr {([[dict get $boxes 0] yMax] + [[dict get $boxes 1] yMin]) / 2}]
set channel [expr {[[dict get $boxes 2] xMin] - [[dict get $boxes 0] xMax]}]
set taps [dict create \
  c1 [expr {[[dict get $boxes 0] xMax] + $channel / 2}] \
  c2 [expr {[[dict get $boxes 2] xMax] + $channel / 2}]]
set source [$block findBTerm $trunk_clock]
set source_x [[$source getBBox] xMax]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc trunk_stage {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters along H, no more than trunk_repeater_distance apart, with one at each tap's channel
set stops [list [list root [expr {$source_x + [dbu 2.0]}]]]
dict for {tap tap_x} $taps {
  set last_x [lindex $stops end 1]
  set count [expr {int(ceil(($tap_x - $last_x) / double([dbu $trunk_repeater_distance])))}]
  for {set index 1} {$index < $count} {incr index} {
    lappend stops [list ${tap}_repeater$index [expr {$last_x + $index * ($tap_x - $last_x) / $count}]]
  }
  lappend stops [list ${tap}_junction $tap_x]
}
set trunk [$source getNet]
foreach stop $stops {
  lassign $stop name x
  set trunk [trunk_stage clock_trunk_$name $x $h_middle $trunk]
  if {[regexp {^(.*)_junction$} $name -> tap]} {
    dict set tap_nets $tap [trunk_stage clock_trunk_$tap $x $h_middle $trunk]
  }
}

# each partition pin on the tap of the channel beside it
set report [open $reports/4_cts_trunk.txt w]
set tap_pins {}
foreach pin $trunk_pins {
  lassign [$pin getAvgXY] - x y
  set nearest [lindex [lsort -real -index 1 [lmap {tap tap_x} $taps { list $tap [expr {abs($tap_x - $x)}] }]] 0 0]
  $pin connect [dict get $tap_nets $nearest]
  dict lappend tap_pins $nearest [sta::db_to_sta_pin $pin]
  puts $report [format "%s/%s on tap %s, %.1f um from H" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    $nearest [um [expr {abs($y - $h_middle)}]]]
}

# insertion delay of the partition's own tree, as its timing view gives it
proc view_insertion {lib pin} {
  set text [read [open $lib]]
  set start [string first "pin(\"$pin\")" $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> delay]} {
    error "clock trunk: no clock tree delay of $pin in $lib"
  }
  return $delay
}
proc pin_arrival {pin corner} {
  global trunk_clock
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($trunk_clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "clock trunk: no arrival of $trunk_clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc tap_arrival {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin $corner }]] / [llength $pins]}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's tree is slower at FF against the top's than at SS, so one count of stages can't balance both
# corners: stages are added while they bring the larger of the two misses down.
set targets {}
foreach corner {SS FF} {
  set insertion [view_insertion [lindex [dict get $block_libs $corner] 0] $trunk_clock]
  dict set targets $corner [expr {[mean_clock_arrival $trunk_clock $corner] - $insertion}]
}
proc tap_miss {pins} {
  global targets
  tcl::mathfunc::max {*}[lmap corner {SS FF} { expr {abs([tap_arrival $pins $corner] - [dict get $targets $corner])} }]
}
set pad_master [[ord::get_db] findMaster $trunk_pad_buffer]
dict for {tap pins} $tap_pins {
  set tap_inst [$block findInst clock_trunk_$tap]
  lassign [$tap_inst getLocation] x y
  set stages 0
  set miss [tap_miss $pins]
  while {$stages < $trunk_pad_limit} {
    set input [[$tap_inst findITerm A] getNet]
    set pad [odb::dbInst_create $block $pad_master clock_trunk_${tap}_pad$stages]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clock_trunk_${tap}_pad${stages}_out]
    $padded setSigType CLOCK
    [$tap_inst findITerm A] disconnect
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $padded
    [$tap_inst findITerm A] connect $padded
    estimate_parasitics -placement
    set padded_miss [tap_miss $pins]
    if {$padded_miss >= $miss} {
      [$tap_inst findITerm A] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $padded
      [$tap_inst findITerm A] connect $input
      estimate_parasitics -placement
      break
    }
    set miss $padded_miss
    incr stages
  }
  puts $report [format "tap %s: %d delay stages, pin arrival %.1f ps at SS and %.1f ps at FF, against %.1f and %.1f (top mean less the partition's own tree)" \
    $tap $stages [tap_arrival $pins SS] [tap_arrival $pins FF] [dict get $targets SS] [dict get $targets FF]]
}
puts $report [format "top registers: mean arrival %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival $trunk_clock SS] \
  [mean_clock_arrival $trunk_clock FF]]
close $report
puts [exec cat $reports/4_cts_trunk.txt]
set_dont_touch [get_cells clock_trunk_*]
