source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# a trial can ask for a tighter hold tolerance, so that the stage's take-back and undo are seen at work
if {[info exists ::env(VT_HOLD_TOLERANCE)]} {
  set vt_hold_tolerance $::env(VT_HOLD_TOLERANCE)
}

# one corner and one mode a session, on sign-off's parasitics of the routed layout
set step $::env(VT_STEP)
set corner $::env(VT_CORNER)
set reports $build/reports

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

# logic cells with a higher flavour, clock tree cells, clock gates and synchronizer flops aside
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

proc vt_mix {} {
  global vt_flavours
  set mix {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    set flavour [flavour_of [$master getName]]
    if {$flavour eq ""} continue
    dict incr mix $flavour
    incr total
  }
  set text {}
  foreach flavour $vt_flavours {
    set count [expr {[dict exists $mix $flavour] ? [dict get $mix $flavour] : 0}]
    lappend text [format "%s %d (%.2f%%)" [string range $flavour 11 end] $count [expr {100.0 * $count / $total}]]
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

proc floor_of {start endpoint margin tolerance} {
  if {[dict exists $start $endpoint]} {
    return [expr {min($margin, [dict get $start $endpoint]) - $tolerance}]
  }
  return [expr {$margin - $tolerance}]
}

# endpoints under their floors, each with slack, floor, the cells of its worst path and those that load its nets
proc under_floors {delay start margin tolerance} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - $tolerance}]] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor [floor_of $start $endpoint $margin $tolerance]
    if {$slack >= $floor} continue
    set cells {}
    set loads {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        lappend cells [get_full_name $cell]
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      set net [$db_pin getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          lappend loads [[$load getInst] getName]
        }
      }
    }
    # the cells of the other paths into the endpoint, with their nets' loads, in case its worst path moved
    set near {}
    foreach other [find_timing_paths -path_delay $delay -to [get_property $path endpoint] -endpoint_path_count 20 \
      -group_path_count 20] {
      foreach point [get_property $other points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL" || $db_pin eq ""} continue
        lappend near [[$db_pin getInst] getName]
        set net [$db_pin getNet]
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            lappend near [[$load getInst] getName]
          }
        }
      }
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

# swaps by flavour, from the start to now
proc swap_summary {swaps} {
  set counts [dict create]
  dict for {name steps} $swaps {
    set key "[string range [flavour_of [lindex $steps 0 1]] 11 end] to [string range [flavour_of [lindex $steps end 2]] 11 end]"
    dict incr counts $key
  }
  set text {}
  foreach key [lsort [dict keys $counts]] {
    lappend text "$key [dict get $counts $key]"
  }
  join $text ", "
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
  set log [open $reports/vt_setup.txt w]
  puts $log "start: [timing_figures]"
  puts $log "start: [vt_mix]"
  puts $log "start: [llength $cells] candidates"

  # A cell moves up once every path through it has the margin and the batch's spare slack. Where an endpoint
  # falls under its floor, the batch's cells on its worst path go back, then those that load its nets.
  # SLVT cells leak most, so the first pass moves every candidate one step, and the second moves the LVT cells,
  # those from SLVT included, where their paths still have room
  set batch_index 0
  foreach {pass spare} [concat {*}[lmap spare $vt_slack_steps {list first $spare}] {*}[lmap spare $vt_slack_steps {list second $spare}]] {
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
        dict set miss clock [clock_neighbours [dict get $miss cells]]
        foreach group {cells loads clock near} {
          set names [lsort -unique [dict get $miss $group]]
          set found 0
          foreach name $names {
            if {![dict exists $batch $name]} continue
            swap [[ord::get_db_block] findInst $name] [lindex [dict get $batch $name] 1]
            dict unset batch $name
            dict set kept $name 1
            incr found
          }
          incr undone $found
          if {$found} break
        }
      }
      if {!$undone} {
        # no cell of the batch on the endpoints' paths, their nets or their clock nets: the whole batch goes back
        set miss [lindex $misses 0]
        puts $log [format "batch %d: %s at %.2f ps under its floor with no batch cell near it, batch undone" \
          $batch_index [dict get $miss endpoint] [dict get $miss slack]]
        if {![dict size $batch]} {
          error "vt: [llength $misses] setup endpoints under their floors with batch $batch_index undone, first\
            [dict get $miss endpoint] at [dict get $miss slack] ps"
        }
        dict for {name step} $batch {
          swap [[ord::get_db_block] findInst $name] [lindex $step 1]
          dict set kept $name 1
          incr undone
        }
        set batch [dict create]
      }
      incr back $undone
    }
    dict for {name step} $batch {
      dict lappend swaps $name $step
    }
    puts $log [format "batch %d, %s pass, spare %3d ps: %5d tried, %4d kept back, SS setup WNS %.1f ps" $batch_index $pass $spare \
      [expr {[dict size $batch] + $back}] $back [expr {1e12 * [sta::worst_slack_cmd max]}]]
    flush $log
  }
  write_swaps $build/vt_swaps_setup.tsv $swaps
  puts $log "setup: [dict size $swaps] cells swapped ([swap_summary $swaps]), [dict size $kept] kept for setup"
  puts $log "setup: [timing_figures]"
  puts $log "setup: [vt_mix]"
  close $log
  puts [exec cat $reports/vt_setup.txt]
  write_db $::env(VT_TO)
  exit
}

if {$step eq "hold"} {
  set mode $::env(VT_MODE)
  set start [read_slacks $::env(VT_START)]
  set swaps [read_swaps $::env(VT_SWAPS)]
  set log [open $reports/vt_hold_$mode.txt w]
  puts $log "start: [timing_figures]"

  # An endpoint under its floor gets back the swapped cells on its shortest path's nets and on both ends' clock
  # nets, since a swapped load moves its driver too. Where that does not restore it, the latest batch still
  # applied goes back, and then as much of it again as the endpoint allows, halving down to one cell.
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
      set names [concat [dict get $miss cells] [dict get $miss loads] [clock_neighbours [dict get $miss cells]]]
      set back 0
      foreach name [lsort -unique $names] {
        if {![dict exists $swaps $name]} continue
        swap [[ord::get_db_block] findInst $name] [lindex [dict get $swaps $name] 0 1]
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
      swap [[ord::get_db_block] findInst $name] [lindex [dict get $swaps $name] end 1]
    }
    set kept 0
    set size [expr {[llength $batch] / 2}]
    while {$size >= 1} {
      set part [lrange $batch 0 $size-1]
      foreach name $part {
        swap [[ord::get_db_block] findInst $name] [lindex [dict get $swaps $name] end 2]
      }
      if {![llength [under_floors min $start $vt_hold_margin $vt_hold_tolerance]]} {
        set kept $size
        break
      }
      foreach name $part {
        swap [[ord::get_db_block] findInst $name] [lindex [dict get $swaps $name] end 1]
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
  }
  write_swaps $::env(VT_SWAPS_OUT) $swaps
  puts $log "hold $mode: $taken cells taken back, batches undone (batch, cells): [expr {[llength $undone_batches] ? $undone_batches : {none}}]"
  puts $log "hold $mode: [dict size $swaps] cells swapped ([swap_summary $swaps])"
  puts $log "hold $mode: [timing_figures]"
  puts $log "hold $mode: [vt_mix]"
  close $log
  puts [exec cat $reports/vt_hold_$mode.txt]
  write_db $::env(VT_TO)
  exit
}

if {$step eq "leakage"} {
  # every instance's leakage at this corner, in W
  set out [open $::env(VT_OUT) w]
  puts $out "instance\tcell\tleakage_w"
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [format "%s\t%s\t%.6e" $name [get_property $inst ref_name] [lindex $power 2]]
  }
  close $out
  exit
}

error "vt: unknown step $step"
