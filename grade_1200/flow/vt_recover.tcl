source [file join [file dirname [info script]] common.tcl]

# a trial can tighten the hold tolerance, so that the take-back and the undo are seen at work
if {[info exists ::env(VT_HOLD_TOLERANCE)]} {
  set vt_hold_tolerance $::env(VT_HOLD_TOLERANCE)
}

set step $::env(VT_STEP)
set reports $build/reports

# the router's extraction of the routed level, once for every session, since a swap moves no wire
if {$step eq "extract"} {
  read_libraries SS
  read_db $::env(VT_FROM)
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(VT_SPEF)
  exit
}

# one corner and one mode a session
set corner $::env(VT_CORNER)
read_libraries $corner
read_db $::env(VT_FROM)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VT_SPEF)]} {
  read_spef $::env(VT_SPEF)
}

proc flavour_of {name} {
  global vt_flavours
  foreach flavour $vt_flavours {
    if {[string match *$flavour $name]} {
      return $flavour
    }
  }
  return ""
}

proc flavour_label {flavour} {
  string range $flavour [string length _ASAP7_75t_] end
}

proc higher_vt {name} {
  global vt_flavours
  set index [lsearch -exact $vt_flavours [flavour_of $name]]
  if {$index < 0 || $index == [llength $vt_flavours] - 1} {
    return ""
  }
  set higher [regsub "[lindex $vt_flavours $index]\$" $name [lindex $vt_flavours $index+1]]
  if {[[ord::get_db] findMaster $higher] eq "NULL"} {
    return ""
  }
  return $higher
}

proc swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "vt: [$inst getName] cannot take $master_name"
  }
}

proc swap_named {name master_name} {
  swap [[ord::get_db_block] findInst $name] $master_name
}

proc is_logic {master} {
  global vt_keep_masters
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    return 0
  }
  foreach pattern $vt_keep_masters {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# A cell with any pin on a clock net is kept, the flops included, so that no clock arrival moves. The
# synchronizers' flops are kept by name as well.
proc candidates {} {
  global vt_keep_registers
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master] || [$inst isDoNotTouch] || [higher_vt [$master getName]] eq ""} continue
    if {[regexp $vt_keep_registers [$inst getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend found $inst
    }
  }
  return $found
}

# worst setup slack through a cell, in ps
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# count and area of each flavour over the standard cells, taps, fill and decaps aside
proc vt_mix {} {
  global vt_flavours
  set count [dict create]
  set area [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set flavour [flavour_of $name]
    if {$flavour eq ""} continue
    dict incr count $flavour
    dict set area $flavour [expr {[master_area $master] + ([dict exists $area $flavour] ? [dict get $area $flavour] : 0.0)}]
    incr total
  }
  set total_area 0.0
  foreach flavour [dict keys $area] {
    set total_area [expr {$total_area + [dict get $area $flavour]}]
  }
  set text {}
  foreach flavour $vt_flavours {
    set cells [expr {[dict exists $count $flavour] ? [dict get $count $flavour] : 0}]
    set um2 [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0.0}]
    lappend text [format "%s %d (%.2f%%) %.1f um2 (%.2f%%)" [flavour_label $flavour] $cells \
      [expr {100.0 * $cells / $total}] $um2 [expr {100.0 * $um2 / $total_area}]]
  }
  return "[join $text {, }] of $total cells"
}

# endpoints and their slack, in ps, worst first
proc endpoint_slacks {delay limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

proc read_slacks {file} {
  set slacks [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "vt: $file: unparsed line: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $slacks
}

# an endpoint that starts with slack never falls under zero, whatever the tolerance
proc floor_of {start endpoint margin tolerance} {
  if {[dict exists $start $endpoint]} {
    set slack [dict get $start $endpoint]
    set floor [expr {min($margin, $slack) - $tolerance}]
    return [expr {$slack >= 0 ? max($floor, 0.0) : $floor}]
  }
  return [expr {$margin - $tolerance}]
}

proc path_nets_loads {points} {
  set loads {}
  foreach point $points {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    lappend loads [[$db_pin getInst] getName]
    set net [$db_pin getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  return $loads
}

# the drivers of every input of the cells named
# A cell's output slew is the worst over its inputs, so a slower driver on a side input can slow the path.
proc side_drivers {names} {
  set found {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend found [[$driver getInst] getName]
        }
      }
    }
  }
  return $found
}

# endpoints under their floors, each with the cells of its worst path, the loads of that path's nets, and the
# cells and loads of its other paths, in case its worst path moved
proc under_floors {delay start margin tolerance} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - $tolerance}]] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor [floor_of $start $endpoint $margin $tolerance]
    if {$slack >= $floor} continue
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend cells [get_full_name $cell]
      }
    }
    set loads [path_nets_loads [get_property $path points]]
    set near {}
    foreach other [find_timing_paths -path_delay $delay -to [get_property $path endpoint] -endpoint_path_count 20 \
      -group_path_count 20] {
      lappend near {*}[path_nets_loads [get_property $other points]]
    }
    lappend found [dict create endpoint $endpoint slack $slack floor $floor cells $cells loads $loads near $near]
  }
  return $found
}

# the cells on the nets of both ends' clock pins
proc clock_neighbours {names} {
  set found {}
  foreach end [list [lindex $names 0] [lindex $names end]] {
    set inst [[ord::get_db_block] findInst $end]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        foreach neighbour [[$iterm getNet] getITerms] {
          lappend found [[$neighbour getInst] getName]
        }
      }
    }
  }
  return $found
}

# each swapped cell with its steps, batch:from:to, oldest first
proc read_swaps {file} {
  set swaps [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    set steps {}
    foreach step [lrange $line 1 end] {
      set fields [split $step :]
      if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]]} {
        error "vt: $file: unparsed line: $line"
      }
      lappend steps $fields
    }
    if {![llength $steps]} {
      error "vt: $file: unparsed line: $line"
    }
    dict set swaps [lindex $line 0] $steps
  }
  close $in
  return $swaps
}

proc write_swaps {file swaps} {
  set out [open $file w]
  foreach name [lsort [dict keys $swaps]] {
    set steps {}
    foreach step [dict get $swaps $name] {
      lappend steps [join $step :]
    }
    puts $out "$name [join $steps]"
  }
  close $out
}

proc swap_summary {swaps} {
  set counts [dict create]
  dict for {name steps} $swaps {
    dict incr counts "[flavour_label [flavour_of [lindex $steps 0 1]]] to [flavour_label [flavour_of [lindex $steps end 2]]]"
  }
  set text {}
  foreach key [lsort [dict keys $counts]] {
    lappend text "$key [dict get $counts $key]"
  }
  join $text ", "
}

proc save_as {odb} {
  write_db $odb
  write_def [file rootname $odb].def
  write_verilog [file rootname $odb].v
}

if {$step eq "measure"} {
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set out [open $::env(VT_OUT) w]
  puts $out "# $delay slack in ps at $corner, [file tail $::env(SDC)], endpoints under $vt_watch ps"
  set count 0
  foreach {endpoint slack} [endpoint_slacks $delay $vt_watch] {
    puts $out "$endpoint $slack"
    incr count
  }
  puts $out "# end, $count endpoints"
  close $out
  puts "measure: [timing_figures]"
  puts "measure: [vt_mix]"
  exit
}

if {$step eq "setup"} {
  set start [read_slacks $::env(VT_START)]
  set cells [candidates]
  set swaps [dict create]
  set kept [dict create]
  set log [open $reports/5_4_vt_setup.txt w]
  puts $log "start: [timing_figures]"
  puts $log "start: [vt_mix]"
  puts $log "start: [llength $cells] candidates"

  # A cell moves up once every path through it keeps the margin and the batch's spare slack. Where an endpoint
  # falls under its floor, the batch's cells on its worst path go back first, then those loading its nets, those
  # driving its cells' other inputs, those on both ends' clock nets, and those on its other paths. The first
  # pass moves each candidate one step, and the second moves the LVT cells, those from SLVT included, on to RVT
  # where their paths still have room.
  set passes {}
  foreach pass {first second} {
    foreach spare $vt_slack_steps {
      lappend passes $pass $spare
    }
  }
  set batch_index 0
  foreach {pass spare} $passes {
    incr batch_index
    set batch [dict create]
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $kept $name]} continue
      if {$pass eq "first" && [dict exists $swaps $name]} continue
      set from [[$inst getMaster] getName]
      if {$pass eq "second" && [flavour_of $from] ne [lindex $vt_flavours 1]} continue
      set to [higher_vt $from]
      if {$to eq "" || [cell_slack $inst] < $vt_setup_margin + $spare} continue
      swap $inst $to
      dict set batch $name [list $batch_index $from $to]
    }

    set back 0
    while {[llength [set misses [under_floors max $start $vt_setup_margin $vt_setup_tolerance]]]} {
      set undone 0
      foreach miss $misses {
        dict set miss side [side_drivers [dict get $miss cells]]
        dict set miss clock [clock_neighbours [dict get $miss cells]]
        foreach group {cells loads side clock near} {
          set found 0
          foreach name [lsort -unique [dict get $miss $group]] {
            if {![dict exists $batch $name]} continue
            swap_named $name [lindex [dict get $batch $name] 1]
            dict unset batch $name
            dict set kept $name 1
            incr found
          }
          incr undone $found
          if {$found} break
        }
      }
      if {!$undone} {
        set miss [lindex $misses 0]
        if {![dict size $batch]} {
          error "vt: [llength $misses] setup endpoints under their floors with batch $batch_index undone, first\
            [dict get $miss endpoint] at [dict get $miss slack] ps against [dict get $miss floor] ps"
        }
        puts $log [format "batch %d: %s at %.2f ps under its floor with no batch cell near it, batch undone" \
          $batch_index [dict get $miss endpoint] [dict get $miss slack]]
        dict for {name swap_step} $batch {
          swap_named $name [lindex $swap_step 1]
          dict set kept $name 1
          incr undone
        }
        set batch [dict create]
      }
      incr back $undone
    }
    dict for {name swap_step} $batch {
      dict lappend swaps $name $swap_step
    }
    puts $log [format "batch %d, %s pass, spare %3d ps: %5d tried, %4d kept back, SS setup WNS %.1f ps" $batch_index \
      $pass $spare [expr {[dict size $batch] + $back}] $back [expr {1e12 * [sta::worst_slack_cmd max]}]]
    flush $log
  }

  write_swaps $::env(VT_SWAPS_OUT) $swaps
  puts $log "setup: [dict size $swaps] cells swapped ([swap_summary $swaps]), [dict size $kept] kept for setup"
  puts $log "setup: [timing_figures]"
  puts $log "setup: [vt_mix]"
  close $log
  puts [exec cat $reports/5_4_vt_setup.txt]
  write_db $::env(VT_TO)
  exit
}

if {$step eq "hold"} {
  set mode $::env(VT_MODE)
  set start [read_slacks $::env(VT_START)]
  set swaps [read_swaps $::env(VT_SWAPS)]
  set log [open $reports/5_4_vt_hold_$mode.txt w]
  puts $log "start: [timing_figures]"

  # An endpoint under its floor first gets back the swapped cells on its shortest path's nets and on both ends'
  # clock nets, since a swapped load moves its driver too. Where that does not restore it, the latest batch still
  # applied goes back, and as much of it again as the floors allow, halving down to one cell.
  set taken 0
  set undone_batches {}
  set tried [dict create]
  while {[llength [set misses [under_floors min $start $vt_hold_margin $vt_hold_tolerance]]]} {
    set miss [lindex $misses 0]
    set endpoint [dict get $miss endpoint]
    set slack [dict get $miss slack]
    set floor [dict get $miss floor]
    if {![dict exists $tried $endpoint]} {
      dict set tried $endpoint 1
      set back 0
      foreach name [lsort -unique [concat [dict get $miss cells] [dict get $miss loads] \
        [clock_neighbours [dict get $miss cells]]]] {
        if {![dict exists $swaps $name]} continue
        swap_named $name [lindex [dict get $swaps $name] 0 1]
        dict unset swaps $name
        incr back
      }
      incr taken $back
      puts $log [format "%s: hold %.2f ps under its floor %.2f ps, %d cells taken back" $endpoint $slack $floor $back]
      continue
    }

    set latest 0
    dict for {name steps} $swaps {
      set latest [expr {max($latest, [lindex $steps end 0])}]
    }
    if {!$latest} {
      error "vt: $endpoint at [format %.2f $slack] ps is under its hold floor of [format %.2f $floor] ps with every swap undone"
    }
    set batch {}
    dict for {name steps} $swaps {
      if {[lindex $steps end 0] == $latest} {
        lappend batch $name
      }
    }
    set batch [lsort $batch]
    foreach name $batch {
      swap_named $name [lindex [dict get $swaps $name] end 1]
    }
    set kept 0
    set size [expr {[llength $batch] / 2}]
    while {$size >= 1} {
      set part [lrange $batch 0 $size-1]
      foreach name $part {
        swap_named $name [lindex [dict get $swaps $name] end 2]
      }
      if {![llength [under_floors min $start $vt_hold_margin $vt_hold_tolerance]]} {
        set kept $size
        break
      }
      foreach name $part {
        swap_named $name [lindex [dict get $swaps $name] end 1]
      }
      set size [expr {$size / 2}]
    }
    foreach name [lrange $batch $kept end] {
      set steps [lrange [dict get $swaps $name] 0 end-1]
      if {[llength $steps]} {
        dict set swaps $name $steps
      } else {
        dict unset swaps $name
      }
    }
    lappend undone_batches $latest [expr {[llength $batch] - $kept}]
    puts $log [format "%s: hold %.2f ps still under %.2f ps, batch %d undone, %d of its %d cells applied again" \
      $endpoint $slack $floor $latest $kept [llength $batch]]
    flush $log
  }

  write_swaps $::env(VT_SWAPS_OUT) $swaps
  puts $log "hold $mode: $taken cells taken back, batches undone (batch, cells): [expr {[llength $undone_batches] ? $undone_batches : {none}}]"
  puts $log "hold $mode: [dict size $swaps] cells swapped ([swap_summary $swaps])"
  puts $log "hold $mode: [timing_figures]"
  puts $log "hold $mode: [vt_mix]"
  close $log
  puts [exec cat $reports/5_4_vt_hold_$mode.txt]
  save_as $::env(VT_TO)
  exit
}

if {$step eq "leakage"} {
  # every instance's leakage at this corner, in W
  set out [open $::env(VT_OUT) w]
  puts $out "instance\tcell\tleakage_w"
  foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [format "%s\t%s\t%.6e" [get_full_name $inst] [get_property $inst ref_name] [lindex $power 2]]
  }
  close $out
  exit
}

error "vt: unknown step $step"
