source [file join [file dirname [info script]] .. flow kit.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out

# netlists of the level
# partition: the partition alone; top: the top with the partition as a cell of its timing view; flat: both netlists
foreach lib [kit_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
switch $level {
  partition {
    read_verilog $::env(PARTITION_NETLIST)
    link_design $::env(PARTITION)
  }
  top {
    read_liberty [dict get [list SS $::env(PARTITION_SLOW_LIB) FF $::env(PARTITION_FAST_LIB)] $corner]
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
  }
  flat {
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
  }
  default {
    error "level $level is none of partition, top and flat"
  }
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "partition"} {
  read_spef $::env(PARTITION_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
}
if {$level eq "flat"} {
  foreach partition [get_cells -filter "ref_name == $::env(PARTITION)"] {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}

# annotation, where drivers without loads have nothing to annotate
proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net in {"" NULL} || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partly_annotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set partly_annotated 1
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && ($partly_annotated || ![drives_nothing [get_pins $name]])} {
    incr unannotated
  }
}
set report [open $out/annotation.txt w]
puts $report "unannotated drivers with loads: $unannotated"
puts $report $annotation
close $report

# mean register arrival, from which the port budgets count
set report [open $out/mean_arrival.txt w]
foreach clock [all_clocks] {
  puts $report [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $report

# insertion delay and skew of the trees themselves
# The derates and clock uncertainty are taken off, as both would count in every figure below. At the top
# the partition's view adds its own tree to the latency at its clock pin.
unset_timing_derate
unset_clock_uncertainty [all_clocks]
report_clock_latency -include_internal_latency -digits 2 > $out/latency.txt
report_clock_skew -setup -include_internal_latency -digits 2 > $out/skew_setup.txt
report_clock_skew -hold -include_internal_latency -digits 2 > $out/skew_hold.txt
