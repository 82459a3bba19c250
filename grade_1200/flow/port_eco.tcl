source [file join [file dirname [info script]] common.tcl]

# setup at SS and hold at FF on the router's extraction of the routed top, which no swap changes
open_stage_corners 5_4_vt {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set reports $build/reports

proc lower_vt {name} {
  global vt_flavours
  foreach flavour $vt_flavours {
    if {[string match *$flavour $name]} {
      set index [lsearch -exact $vt_flavours $flavour]
      if {$index == 0} {
        return ""
      }
      set lower [regsub "$flavour\$" $name [lindex $vt_flavours $index-1]]
      if {[[ord::get_db] findMaster $lower] eq "NULL"} {
        return ""
      }
      return $lower
    }
  }
  return ""
}

proc swap_master {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "port eco: $name cannot take $master_name"
  }
}

# The cells of the worst path to an endpoint, the slowest first, each go one Vt lower in the same footprint
# until the path reaches the setup target at SS, while the endpoint's hold at FF stays at the floor. No cell
# moves and no wire changes.
proc speed_up {label endpoint target floor report} {
  set count 0
  while 1 {
    set path [find_timing_paths -path_delay max -to $endpoint]
    if {$path eq ""} break
    set slack [get_property $path slack]
    if {$slack >= $target} break
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne ""} {
          set lower [lower_vt [get_property $inst ref_name]]
          if {$lower ne ""} {
            lappend candidates [list [expr {$arrival - $previous}] [get_full_name $inst] [get_property $inst ref_name] $lower]
          }
        }
      }
      set previous $arrival
    }
    set done 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate delay name from to
      swap_master $name $to
      set hold [get_property $endpoint slack_min]
      if {$hold < $floor} {
        swap_master $name $from
        continue
      }
      incr count
      set done 1
      puts $report [format "%s: %s %s to %s at %.1f ps setup, %.1f ps hold" $label $name $from $to $slack $hold]
      break
    }
    if {!$done} {
      puts $report [format "%s: left at %.1f ps setup, no swap keeps its hold at %.1f ps" $label $slack $floor]
      break
    }
  }
  return $count
}

set report [open $reports/5_5_eco.txt w]
set swapped 0

# A die output is timed against the register nearest the session's mean clock arrival. Flat timing counts the
# partitions' registers too, which the trunk reaches earlier, so it reads the outputs later than the top alone.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[string match ring_* $name] || [string match scan_* $name]} continue
  incr swapped [speed_up $name $port $eco_output_setup_target $hold_margin $report]
}

# Paths from the die inputs under the input target, whose hold buffers repair at the tree left, with the floor
# that flat timing's earlier reference asks of hold.
set input_paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count $eco_trim_paths -endpoint_path_count 1 \
  -slack_max $eco_input_setup_target]
set endpoints {}
foreach path $input_paths {
  set endpoint [get_property $path endpoint]
  dict set endpoints [get_full_name $endpoint] $endpoint
}
foreach name [lsort [dict keys $endpoints]] {
  incr swapped [speed_up $name [dict get $endpoints $name] $eco_input_setup_target $eco_trim_hold_floor $report]
}

puts $report "swapped $swapped cells"
close $report
puts [exec cat $reports/5_5_eco.txt]

save_stage 5_5_eco
