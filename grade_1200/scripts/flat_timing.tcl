source [file join [file dirname [info script]] .. .. scripts flat_timing.tcl]

# worst path of each camera's stream, each camN_ready and each partition's pins both ways
proc worst_path {selection} {
  global check
  set worst ""
  foreach end [find_timing_paths -path_delay $check {*}$selection -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set groups {}
foreach camera {0 1 2 3} {
  set stream [get_ports [list cam${camera}_data* cam${camera}_frame* cam${camera}_last cam${camera}_valid]]
  lappend groups cam${camera}_stream input [list -from $stream]
  lappend groups cam${camera}_ready output [list -to [get_ports cam${camera}_ready]]
}
foreach partition [lsort [lmap cell $partitions { get_full_name $cell }]] {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"] {
      if {![llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
    lappend groups $partition $direction [list -through $pins]
  }
}

set table [open $out/ports.txt w]
set paths [open $out/port_paths.txt w]
foreach {name direction selection} $groups {
  set path [worst_path $selection]
  if {$path eq ""} {
    puts $table "$name $direction none"
    continue
  }
  puts $table [format "%s %s %s %s -> %s" $name $direction [ps [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  with_output_to_variable report {
    report_checks -path_delay $check {*}$selection -format full_clock_expanded -fields {fanout cap slew}
  }
  puts $paths "$name $direction\n$report"
}
close $paths
puts $table "complete"
close $table
