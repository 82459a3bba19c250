source [file join [file dirname [info script]] common.tcl]

open_stage_corners 3_place {SS FF}
read_sdc $::env(SDC)
read_wire_rc
# clock wires are estimated on M5, the layer they mostly take, not at the platform's blend of all layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports

# SRAMs off the tree
# The tree builder puts macros on a tree of their own, which clocked the SRAMs well before the registers,
# so their clock pins are taken off here and joined to the register tree below.
set sram_clocks {}
foreach inst [insts_of $sram_master] {
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# partitions off the tree; the top's own trunk reaches their clock pins below
set trunk_pins {}
if {[info exists trunk_clock]} {
  foreach inst [insts_of $partition_master] {
    set pin [$inst findITerm $trunk_clock]
    lappend trunk_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# SRAMs on the register tree: each gets a buffer of its own beside the nearest leaf buffer of its clock that
# no clock gate drives, on the same input net, so that it is clocked at the registers' level
# Joined to a leaf net itself, two SRAMs on one leaf took its registers' clock slew to 84 ps at typical.
proc ungated_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set source [ungated_source $net]
  if {$source eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $source [$iterm getInst] {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
set report [open $reports/4_cts_sram_clocks.txt w]
dict for {name root} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] - x y
  set best ""
  dict for {leaf place} $leaves {
    lassign $place source driver leaf_x leaf_y
    if {$source ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
      set best_place [list [expr {($leaf_x + $x) / 2}] $leaf_y]
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf buffer of $root for $name"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clock_sram_[$inst getId]]
  $buffer setLocation {*}$best_place
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_sram_[$inst getId]_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts $report [format "%s beside %s, %.1f um from its pin" $name [$best getName] [um $best_distance]]
}
close $report

if {[llength $trunk_pins]} {
  source $flow_dir/$level/clock_trunk.tcl
}

# port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set after_tree "after the tree: [timing_figures]"
puts $after_tree

# setup first, then hold with a margin for the routed wires
repair_electrical
set slvt_share [repair_setup $setup_margin]
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# reports at SS and FF
estimate_parasitics -placement
set summary [open $reports/4_cts_summary.txt w]
puts $summary $after_tree
puts $summary "repaired: [timing_figures]"
puts $summary $slvt_share
close $summary
puts [exec cat $reports/4_cts_summary.txt]
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports/4_cts_latency_$corner.txt
  report_clock_skew -setup -scenes $corner >> $reports/4_cts_latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/4_cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/4_cts_hold_$corner.txt
}
report_cts -out_file $reports/4_cts_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_utilization $reports/4_cts_utilization.txt

save_stage 4_cts
