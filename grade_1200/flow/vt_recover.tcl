source [file join [file dirname [info script]] common.tcl]

# Vt recovery on the routed database, one corner a session: the hold slacks at FF before any swap, the swaps by
# setup slack at SS, then hold at FF again, where a swap that cost hold is taken back. The flavours share their
# footprints and pins, so no wire changes.
set step $::env(VT_STEP)
set reports $build/reports
set swaps_file $build/5_4_vt_swaps.txt
set hold_file $build/5_4_vt_hold_before.txt
set spef $build/5_4_vt_before.spef

set corner [dict get {before FF setup SS hold FF} $step]
open_stage [expr {$step eq "hold" ? "5_4_vt_setup" : $::env(VT_FROM)}] $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$step eq "before"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

proc getdef {values key fallback} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $fallback
}

proc ps {seconds} {
  expr {1e12 * $seconds}
}

proc higher_vt {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      return [regsub "$from\$" $master_name $to]
    }
  }
  return ""
}

# logic cells with a higher flavour, clock tree cells and clock gates aside
proc candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [$inst isDoNotTouch]} continue
    if {[higher_vt [$master getName]] eq ""} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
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
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc vt_mix {} {
  set mix {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    dict incr mix ${flavour}_count
    dict set mix ${flavour}_area [expr {[getdef $mix ${flavour}_area 0.0] + [master_area $master]}]
  }
  set total 0
  foreach flavour {SL L R} {
    incr total [getdef $mix ${flavour}_count 0]
  }
  set text {}
  foreach flavour {SL L R} {
    set count [getdef $mix ${flavour}_count 0]
    lappend text [format "%s %d cells (%.1f%%) %.1f um2" $flavour $count [expr {100.0 * $count / $total}] \
      [getdef $mix ${flavour}_area 0.0]]
  }
  join $text ", "
}

if {$step eq "before"} {
  set out [open $hold_file w]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $vt_hold_watch] {
    puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $out
  set summary [open $reports/5_4_vt_before.txt w]
  puts $summary "before: [timing_figures]"
  puts $summary "before: [vt_mix]"
  close $summary
  puts [exec cat $reports/5_4_vt_before.txt]
  exit
}

if {$step eq "setup"} {
  set start [ps [sta::worst_slack_cmd max]]
  set floor [expr {min($vt_setup_margin, $start) - $vt_setup_tolerance}]
  set cells [candidates]
  set swapped [dict create]
  set kept [dict create]
  set log [open $reports/5_4_vt_setup.txt w]
  puts $log [format "start: SS setup WNS %.1f ps, %d candidates, floor %.1f ps" $start [llength $cells] $floor]

  # A cell is swapped once every path through it has the margin and the step to spare. Cells on paths that fall
  # under the floor after a batch are taken back and kept, since their paths have no room.
  foreach spare $vt_slack_steps {
    set batch {}
    foreach inst $cells {
      if {[dict exists $swapped $inst] || [dict exists $kept $inst]} continue
      if {[cell_slack $inst] < $vt_setup_margin + $spare} continue
      set master [$inst getMaster]
      dict set swapped $inst [$master getName]
      $inst swapMaster [[ord::get_db] findMaster [higher_vt [$master getName]]]
      lappend batch $inst
    }
    set back 0
    while {[ps [sta::worst_slack_cmd max]] < $floor} {
      set undone 0
      foreach inst $batch {
        if {![dict exists $swapped $inst] || [cell_slack $inst] >= $floor} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $inst]]
        dict unset swapped $inst
        dict set kept $inst 1
        incr undone
      }
      if {!$undone} {
        error "vt recovery: setup WNS [ps [sta::worst_slack_cmd max]] ps under $floor ps, and no cell of the batch lies on it"
      }
      incr back $undone
    }
    puts $log [format "spare %3d ps: %5d swapped, %4d taken back, SS setup WNS %.1f ps" $spare [llength $batch] $back \
      [ps [sta::worst_slack_cmd max]]]
    flush $log
  }

  set out [open $swaps_file w]
  dict for {inst master} $swapped {
    puts $out "[$inst getName] $master [[$inst getMaster] getName]"
  }
  close $out
  puts $log [format "setup: %d cells swapped, %d kept for their paths, SS setup WNS %.1f ps" \
    [dict size $swapped] [dict size $kept] [ps [sta::worst_slack_cmd max]]]
  puts $log "setup: [vt_mix]"
  close $log
  puts [exec cat $reports/5_4_vt_setup.txt]
  write_db $build/5_4_vt_setup.odb
  exit
}

# hold at FF: an endpoint that lost hold to the swaps and now lies under the margin gets back every cell on the
# nets of its shortest path and of its two ends' clock pins, since a swapped load changes its driver's delay too
set before [dict create]
set in [open $hold_file r]
while {[gets $in line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $in
set original [dict create]
set in [open $swaps_file r]
while {[gets $in line] >= 0} {
  lassign $line name master
  dict set original $name $master
}
close $in

set log [open $reports/5_4_vt_hold.txt w]
puts $log "hold before repair: [timing_figures]"
set restored 0
for {set round 0} {$round < 5} {incr round} {
  set lost 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $before $endpoint] && $slack >= [dict get $before $endpoint] - 0.05} continue
    incr lost
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      lappend names [get_full_name $cell]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          lappend names [[$load getInst] getName]
        }
      }
    }
    foreach end [list [lindex $names 0] [lindex $names end]] {
      set inst [[ord::get_db_block] findInst $end]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
          foreach neighbour [[$iterm getNet] getITerms] {
            lappend names [[$neighbour getInst] getName]
          }
        }
      }
    }
    foreach inst_name [lsort -unique $names] {
      if {![dict exists $original $inst_name]} continue
      set inst [[ord::get_db_block] findInst $inst_name]
      $inst swapMaster [[ord::get_db] findMaster [dict get $original $inst_name]]
      dict unset original $inst_name
      incr restored
    }
    puts $log [format "%s: hold %.1f ps, was %s" $endpoint $slack \
      [expr {[dict exists $before $endpoint] ? [format "%.1f ps" [dict get $before $endpoint]] : "over the margin"}]]
  }
  if {!$lost} break
}
if {$lost} {
  error "vt recovery: $lost endpoints still lose hold to the swaps after $round rounds"
}
set out [open $swaps_file w]
dict for {name master} $original {
  puts $out "$name $master [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $out
puts $log "hold: $restored cells taken back, [dict size $original] swaps kept"
puts $log "hold after repair: [timing_figures]"
puts $log "after: [vt_mix]"
close $log
puts [exec cat $reports/5_4_vt_hold.txt]

set faults [check_wiring]
if {$faults > 0} {
  error "vt recovery: $faults wiring faults"
}
save_stage 5_4_vt
