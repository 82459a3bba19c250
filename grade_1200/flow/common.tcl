set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
file mkdir $build/reports

source $flow_dir/kit.tcl
source $flow_dir/$level/settings.tcl

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# layout reads every Vt, and each stage bars SLVT until its repair
set slvt_cells {*_ASAP7_75t_SL}

proc read_views {corner} {
  global tech_lef cell_lefs slvt_lef sram_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $slvt_lef] $sram_lefs $block_lefs] {
    read_lef $lef
  }
  read_libraries $corner
}

proc read_libraries {corner} {
  global block_libs
  foreach lib [kit_libs $corner {LVT RVT SLVT}] {
    read_liberty $lib
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty $lib
  }
}

proc read_wire_rc {} {
  global rc_script power_layer_rc
  source $rc_script
  foreach {layer resistance} $power_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc open_stage {stage corner} {
  global build
  read_libraries $corner
  read_db $build/$stage.odb
}

# setup at SS and hold at FF in one session, for the repairs after the clock tree
proc open_stage_corners {stage corners} {
  global build block_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build/$stage.odb
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set text [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts $text
  set out [open $file w]
  puts $out $text
  close $out
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL" && $site ne ""} {
      return [list [um [$site getWidth]] [um [$site getHeight]]]
    }
  }
  error "no site $name"
}

# rows are split around a box in um, so no cell or tap lands under it
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { dbu $value }] left bottom right top
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top} continue
    if {[$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {max(0, ($left - $x) / $spacing)}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL [expr {min($west, $sites)}] $spacing
    }
    set east_start [expr {($right - $x + $spacing - 1) / $spacing}]
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $spacing}] $y $orient HORIZONTAL \
        [expr {$sites - $east_start}] $spacing
    }
  }
}

# the port or cell output behind a net, through buffers, inverters and clock gates
proc net_source {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# partitions by the camera in their names (u_camN, or g_cam[N].u_cam from a generate loop), checked
# against the stream port that feeds each where a port feeds it straight
proc partitions_by_camera {master_name} {
  set found {}
  foreach inst [insts_of $master_name] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(?:u_cam([0-9]+)|g_cam\[([0-9]+)\]\.u_cam)$} $name -> numbered generated]} {
      error "partition $name is named neither u_camN nor g_cam\[N\].u_cam"
    }
    set camera $numbered$generated
    set source [net_source [[$inst findITerm "cam_data\[0\]"] getNet]]
    if {[regexp {^cam([0-9]+)_data} $source -> stream] && $stream != $camera} {
      error "partition $name takes the stream of camera $stream"
    }
    if {[dict exists $found $camera]} {
      error "two partitions for camera $camera"
    }
    dict set found $camera $inst
  }
  return $found
}

# worst and total slack, setup and hold, at each corner of the session
proc timing_figures {} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  join $text "; "
}

# SLVT share, held under the cap by moving the cells with the most slack back to LVT
proc hold_slvt_share {} {
  global slvt_cells slvt_share_max
  set logic_cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic_cells
    if {[string match $slvt_cells [$master getName]]} {
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [expr {min($slack, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
        }
      }
      lappend slvt [list $slack $inst]
    }
  }
  set excess [expr {[llength $slvt] - int($slvt_share_max * $logic_cells)}]
  foreach item [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
    set inst [lindex $item 1]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  set slvt_count [expr {[llength $slvt] - max(0, $excess)}]
  format "SLVT: %d of %d cells, %.1f%% (held under %.0f%% here, %d moved back to LVT)" \
    $slvt_count $logic_cells [expr {100.0 * $slvt_count / $logic_cells}] [expr {100 * $slvt_share_max}] [expr {max(0, $excess)}]
}

# setup repair after the tree, on LVT and RVT and then with SLVT where paths still fail
# Without -skip_size_down the repair's first pass, which sizes every cell at once, left the top 30 ps worse.
proc repair_setup {margin} {
  global dont_use_cells slvt_cells
  repair_timing -setup -setup_margin $margin -skip_size_down -skip_vt_swap
  if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $margin -skip_size_down
    set_dont_use $slvt_cells
  }
  hold_slvt_share
}

# slew, capacitance and fanout
# repair_design passes over the nets of a port under case analysis, so scan_en, held low in this mode,
# is freed for it. Its tree had been left with 41 loads on one BUFx2 (363 ps at SS).
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
