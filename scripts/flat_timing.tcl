source [file join [file dirname [info script]] .. flow kit.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out
set started [clock milliseconds]

# whole chip from the routed netlists
foreach lib [kit_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
if {[llength $partitions] == 0} {
  error "$::env(TOP) holds no instance of $::env(PARTITION)"
}

# constraints of the mode
# The top's SDC carries the 5% derates and the clock uncertainties of 28 ps (setup) and 8 ps (hold), and
# derates its record SRAMs by 10%. The partitions' banks also have a typical view only, so every SRAM is
# given the 10% here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_propagated_clock [all_clocks]
write_sdc $out/constraints.sdc

# parasitics of the top, and the partition's own in each copy
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

proc ps {seconds} {
  format %.2f [expr {1e12 * $seconds}]
}

proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net in {"" NULL} || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)}
}

# annotation
# Outputs that drive no load (spare sums and carries of adders, mostly) have nothing to annotate, so they
# are listed apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded {}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[drives_nothing [get_pins $name]]} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
}
set report [open $out/annotation.txt w]
puts $report "unannotated drivers with loads: [llength $unannotated]"
puts $report "partly annotated drivers: [llength $partial]"
puts $report "drivers without loads: [llength $unloaded]"
foreach {title names} [list "unannotated drivers with loads" $unannotated "partly annotated drivers" $partial "drivers without loads" $unloaded] {
  puts $report "\n$title"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

# unconstrained endpoints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set report [open $out/unconstrained.txt w]
puts $report $unconstrained
close $report
set unconstrained_count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> unconstrained_count

# worst paths, the corner's own check in full
set check [dict get {SS max FF min} $corner]
set other [dict get {max min min max} $check]
report_checks -path_delay $check -group_path_count 50 -format end > $out/paths.txt
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} >> $out/paths.txt
report_checks -path_delay $other -group_path_count 10 -format end >> $out/paths.txt

# worst path through each bus of the partitions, both directions
set buses {}
foreach pin [get_pins -of_objects $partitions] {
  if {[llength [get_property $pin clocks]]} continue
  set bus [regsub {\[.*} [get_name $pin] {}]
  dict lappend buses "$bus [get_property $pin direction]" $pin
}
set boundary {}
set report [open $out/boundary.txt w]
puts $report [format "%-12s %-7s %10s  %s" bus pins "slack ps" "startpoint -> endpoint"]
foreach key [lsort [dict keys $buses]] {
  lassign $key bus direction
  set worst ""
  foreach end [find_timing_paths -path_delay $check -through [dict get $buses $key] -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-12s %-7s %10s" $bus $direction "no path"]
    continue
  }
  set slack [ps [$worst slack]]
  set start [get_full_name [$worst startpoint]]
  set end [get_full_name [$worst pin]]
  puts $report [format "%-12s %-7s %10s  %s -> %s" $bus $direction $slack $start $end]
  lappend boundary [list $slack $bus $direction $start $end]
}
close $report
set inward [get_pins -of_objects $partitions -filter "direction == input"]
set outward [get_pins -of_objects $partitions -filter "direction == output"]
report_checks -path_delay $check -through $inward -group_path_count 10 -format end >> $out/boundary.txt
report_checks -path_delay $check -through $outward -group_path_count 10 -format end >> $out/boundary.txt
report_checks -path_delay $check -through $inward -group_path_count 2 -format full_clock_expanded >> $out/boundary.txt
report_checks -path_delay $check -through $outward -group_path_count 2 -format full_clock_expanded >> $out/boundary.txt

# figures for the summary
set figures [open $out/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "check [dict get {max setup min hold} $check]"
foreach side {max min} name {setup hold} {
  puts $figures "${name}_wns [ps [sta::worst_slack_cmd $side]]"
  puts $figures "${name}_tns [ps [sta::total_negative_slack_cmd $side]]"
  puts $figures "${name}_violations [sta::endpoint_violation_count $side]"
}
puts $figures "endpoints [sta::endpoint_count]"
puts $figures "unconstrained $unconstrained_count"
puts $figures "unannotated [llength $unannotated]"
puts $figures "partial [llength $partial]"
puts $figures "unloaded [llength $unloaded]"
puts $figures "partitions [llength $partitions]"
if {[llength $boundary]} {
  lassign [lindex [lsort -real -index 0 $boundary] 0] slack bus direction start end
  puts $figures "boundary_wns $slack"
  puts $figures "boundary_bus $bus $direction"
  puts $figures "boundary_path $start -> $end"
}
foreach path [lsort -real -index 0 $boundary] {
  lassign $path slack bus direction
  puts $figures "bus $bus $direction $slack"
}
puts $figures "complete [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
close $figures
