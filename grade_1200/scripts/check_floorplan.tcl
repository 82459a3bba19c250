# holds a placed level to the floorplan and scan targets and to the flow's own settings
# LEVEL=NAME BUILD_DIR=build/NAME [STAGE=3_place] $(PNR) scripts/check_floorplan.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

if {[ord::get_db_block] eq "NULL"} {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
  read_db $build/$stage.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# pin centre and layer of a port
proc pin_of {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc signal_ports {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

# the scan inputs and scan_out ports that a net reaches through buffers and inverters, each with the
# number of inversions on the way, since repair may put an inverting pair into a chain
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core [box_um [$block getCoreArea]]

# routing layers
set layer_low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set layer_high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set expected_high [dict get {trk_cam M6 seoul_trk M7} $level]
check "routing layers" [expr {"$layer_low-$layer_high" eq $signal_layers && $layer_high eq $expected_high}] \
  "signals on $layer_low-$layer_high, flow setting $signal_layers, top signal layer $expected_high"
set high_pins {}
set top_level [[$tech findLayer $expected_high] getRoutingLevel]
foreach bterm [signal_ports] {
  set layer [lindex [pin_of $bterm] 2]
  if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins [$bterm getName]
  }
}
check "pin layers" [expr {[llength $high_pins] == 0}] \
  "[llength [signal_ports]] signal pins at or below $expected_high; above or unplaced: [lrange $high_pins 0 4]"

# macros: fixed, inside the die, on the grid and apart
set grid [$tech getManufacturingGrid]
set blocks {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[lindex $box 0] < $die_x0 || [lindex $box 1] < $die_y0 || [lindex $box 2] > $die_x1 || [lindex $box 3] > $die_y1} {
    lappend faults "[$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] off the grid"
  }
  foreach {other other_box} $blocks {
    if {[overlaps $box $other_box]} {
      lappend faults "[$inst getName] overlaps $other"
    }
  }
  lappend blocks [$inst getName] $box
}
check "macros" [expr {[llength $faults] == 0}] \
  "[expr {[llength $blocks] / 2}] macros fixed, inside the die, on the grid and apart; faults: [lrange $faults 0 3]"

# utilization of the core
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + [master_area $master]}]
  }
}
set utilization_pct [expr {100.0 * $used / $core_area}]
if {$level eq "trk_cam"} {
  check "utilization" [expr {$utilization <= 0.53 && $utilization_pct >= 100 * $utilization - 0.5 && $utilization_pct <= 65.0}] \
    [format "%.1f%% placed (cells, taps and SRAMs over the core), outline sized for %.0f%% of the synthesized area" \
      $utilization_pct [expr {100 * $utilization}]]
} else {
  puts [format "note: top utilization %.1f%% (partitions, SRAMs and cells over the core)" $utilization_pct]
}

# srams: orientation, pin sides and keep-outs
set srams [insts_of $sram_master]
set sram_boxes [lmap inst $srams { box_um [$inst getBBox] }]
set ordered [lsort -real -index 0 [lmap inst $srams box $sram_boxes { list [lindex $box 0] $inst $box }]]
set faults {}
foreach {west east} $ordered {
  foreach item [list $west $east] side {east west} {
    lassign $item x inst box
    lassign $box x0 y0 x1 y1
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set facing [expr {$side eq "east" ? abs($pin_x - $x1) < 0.1 : abs($pin_x - $x0) < 0.1}]
    if {!$facing || $pin_y > ($y0 + $y1) / 2} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  set gap [expr {[lindex $east 2 0] - [lindex $west 2 2]}]
  if {$gap < 1.0} {
    lappend faults "no pin channel between [[lindex $west 1] getName] and [[lindex $east 1] getName]"
  }
}
check "sram orientation" [expr {[llength $srams] > 0 && [llength $srams] % 2 == 0 && [llength $faults] == 0}] \
  "[llength $srams] $sram_master in pairs, pins facing one pin channel, address and control toward the south; faults: [lrange $faults 0 3]"

set north [lmap box $sram_boxes { expr {abs([lindex $box 3] - [lindex $core 3]) < 0.5 ? [continue] : $box} }]
check "sram row" [expr {[llength $north] == 0}] "every $sram_master ends at the north edge of the core; elsewhere: [llength $north]"

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [box_um [$inst getBBox]]
  foreach sram_box $sram_boxes {
    if {[overlaps $box [grow $sram_box [expr {$sram_halo - 0.01}]]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check "sram keep-out" [expr {[llength $intruders] == 0}] \
  "no cell within $sram_halo um of an SRAM; inside: [llength $intruders] [lrange $intruders 0 2]"

if {$level eq "trk_cam"} {
  # pins: streams on the south edge near the east corner, the rest on the east edge
  set misplaced {}
  foreach bterm [signal_ports] {
    lassign [pin_of $bterm] x y layer
    set name [$bterm getName]
    if {[string match $stream_pins $name]} {
      set ok [expr {abs($y - $die_y0) < 0.5 && $x >= $die_x1 - $stream_span - $die_margin - $sram_halo - 0.5}]
    } else {
      set ok [expr {abs($x - $die_x1) < 0.5 && $y < [lindex [lsort -real -index 1 $sram_boxes] 0 1]}]
    }
    if {!$ok} {
      lappend misplaced "$name ($x, $y)"
    }
  }
  check "pin sides" [expr {[llength $misplaced] == 0}] \
    "$stream_pins on the south edge within $stream_span um of the east corner, others on the east edge below the SRAMs; misplaced: [llength $misplaced] [lrange $misplaced 0 2]"

  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_layers [lindex [pin_of $bterm] 2]
    }
  }
  check "supply pins" [expr {[lsort -unique $supply_layers] eq "M6" && [llength $supply_layers] == 2}] \
    "VDD and VSS pins on M6 straps: [lsort -unique $supply_layers]"
} else {
  # partitions: four at R0, two rows of two, with channels of at most 12 um
  set boxes {}
  set faults {}
  set partitions [partitions_by_camera $partition_master]
  dict for {camera slot} $partition_slots {
    if {![dict exists $partitions $camera]} {
      lappend faults "no partition for camera $camera"
      continue
    }
    set inst [dict get $partitions $camera]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    dict set boxes $camera [box_um [$inst getBBox]]
  }
  check "partition orientation" [expr {[llength $faults] == 0}] \
    "[dict size $partition_slots] $partition_master at R0, one for each camera; faults: $faults"
  if {[dict size $boxes] == 4} {
    set c1_south [expr {[lindex [dict get $boxes 2] 0] - [lindex [dict get $boxes 0] 2]}]
    set c1_north [expr {[lindex [dict get $boxes 3] 0] - [lindex [dict get $boxes 1] 2]}]
    set h_west [expr {[lindex [dict get $boxes 1] 1] - [lindex [dict get $boxes 0] 3]}]
    set h_east [expr {[lindex [dict get $boxes 3] 1] - [lindex [dict get $boxes 2] 3]}]
    set column_edge [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 0 }]]
    set c2_free [expr {$column_edge - $sram_halo - [lindex [dict get $boxes 2] 2]}]
    set widths [list $c1_south $c1_north $h_west $h_east]
    set ok [expr {[tcl::mathfunc::max {*}$widths] <= $channel_limit + 1e-6 && [tcl::mathfunc::min {*}$widths] > 0
      && $c2_free >= $c1_south - 1e-6
      && abs([lindex [dict get $boxes 0] 0] - [lindex [dict get $boxes 1] 0]) < 1e-6
      && abs([lindex [dict get $boxes 0] 1] - [lindex [dict get $boxes 2] 1]) < 1e-6
      && [lindex [dict get $boxes 1] 1] > [lindex [dict get $boxes 0] 1]
      && [lindex [dict get $boxes 2] 0] > [lindex [dict get $boxes 0] 0]}]
    check "channels" $ok [format "C1 %.3f and %.3f um, H %.3f and %.3f um (at most %.0f), C2 clear of the column for %.3f um" \
      $c1_south $c1_north $h_west $h_east $channel_limit $c2_free]
  }
  check "die" [expr {$die_width > $die_height && abs($die_width / $die_height - 4.0 / 3.0) < 0.01}] \
    [format "%.3f x %.3f um, 4:3 with the long side south" $die_width $die_height]

  # keep-outs: channels and the column's north half take repeaters, the top's logic the column's south half,
  # and cam3's slice the foot of C2
  if {[dict size $boxes] == 4} {
    lassign [site_size $site] site_width
    set column_x [expr {[lindex [dict get $boxes 2] 2] + [snap_down $channel_limit $site_width]}]
    set slice_top [expr {[lindex [dict get $boxes 0] 1] + $slice_band}]
    set areas [list \
      C1 [list [lindex [dict get $boxes 0] 2] [lindex [dict get $boxes 0] 1] [lindex [dict get $boxes 2] 0] $die_y1] \
      C2 [list [lindex [dict get $boxes 2] 2] $slice_top $column_x $die_y1] \
      H [list $die_x0 [lindex [dict get $boxes 0] 3] $column_x [lindex [dict get $boxes 1] 1]] \
      "column north" [list $column_x [expr {($die_y0 + $die_y1) / 2}] $die_x1 $die_y1]]
    set uncovered {}
    foreach {name area} $areas {
      set covered 0
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [overlaps $area [grow [box_um [$blockage getBBox]] 0.01]]} {
          lassign $area x0 y0 x1 y1
          lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
          set covered [expr {$covered || ($bx0 <= $x0 + 0.1 && $by0 <= $y0 + 0.1 && $bx1 >= $x1 - 0.1 && $by1 >= $y1 - 0.1)}]
        }
      }
      if {!$covered} {
        lappend uncovered $name
      }
    }
    set logic 0
    set strays {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
      incr logic
      set box [box_um [$inst getBBox]]
      foreach {name area} $areas {
        if {[overlaps $box $area]} {
          lappend strays [$inst getName]
          break
        }
      }
    }
    check "keep-outs" [expr {[llength $uncovered] == 0 && [llength $strays] <= 0.01 * $logic}] \
      "soft blockages over C1, C2 above cam3's slice, H and the column's north half (missing: $uncovered); [llength $strays] of $logic logic cells there (at most 1%), such as [lrange $strays 0 1]"

    # cam3's slice: every register in C2 within the band above the south strip
    set foot [list [lindex [dict get $boxes 2] 2] [lindex [dict get $boxes 0] 1] $column_x $slice_top]
    lassign $foot x0 y0 x1 y1
    set found 0
    set outside {}
    foreach inst [$block getInsts] {
      if {![regexp $slice_c2_pattern [$inst getName]]} continue
      incr found
      lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
      # the legalizer may leave a cell one site past the band's snapped edge
      if {$bx0 < $x0 - $site_width || $by0 < $y0 - 0.01 || $bx1 > $x1 + $site_width || $by1 > $y1 + 0.01} {
        lappend outside [$inst getName]
      }
    }
    check "stream slice" [expr {$found > 0 && [llength $outside] == 0}] \
      [format "%d registers of cam3's slice in C2 within %.1f um above the south strip; outside: %s" $found $slice_band [lrange $outside 0 1]]

  }

  # pins: south groups in order, the rest on the west edge at the mouth of H, all as release 1.2 has them
  set previous_high -1
  set faults {}
  foreach {group pattern carrier} $south_groups {
    set xs {}
    foreach bterm [signal_ports] {
      if {![string match $pattern [$bterm getName]]} continue
      lassign [pin_of $bterm] x y
      if {abs($y - $die_y0) > 0.5} {
        lappend faults "[$bterm getName] off the south edge"
      }
      lappend xs $x
    }
    if {![llength $xs]} {
      lappend faults "no $group pins"
      continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low < $previous_high} {
      lappend faults "$group not east of the group before"
    }
    set previous_high $high
  }

  # every die pin as release 1.2 placed it, since the speed grade keeps its socket
  set shapes {}
  set input [open $::env(FROZEN_PINS)]
  while {[gets $input line] >= 0} {
    dict lappend shapes [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
  close $input
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set found {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [$bpin getPlacementStatus] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $shapes $name] || [lsort $found] ne [lsort [dict get $shapes $name]]} {
      lappend faults "$name not where release 1.2 has it"
    }
    dict unset shapes $name
  }
  foreach name [dict keys $shapes] {
    lappend faults "$name of release 1.2 missing"
  }
  set h_low [lindex [dict get $boxes 0] 3]
  set h_high [lindex [dict get $boxes 1] 1]
  foreach pattern $west_pins {
    foreach bterm [signal_ports] {
      if {![string match $pattern [$bterm getName]]} continue
      lassign [pin_of $bterm] x y
      if {abs($x - $die_x0) > 0.5 || $y < $h_low || $y > $h_high} {
        lappend faults "[$bterm getName] not at the mouth of H"
      }
    }
  }
  check "pin sides" [expr {[llength $faults] == 0}] \
    "south edge west to east: [join [lmap {group pattern carrier} $south_groups { set group }] {, }]; clocks, resets, ring and scan west at H; each pin as in release 1.2; faults: [lrange $faults 0 3]"

  # power: no via stack from M8 and M9 in the stream corridors, whose M7 straps M8 feeds north of H
  set corridors [list \
    [list [lindex [dict get $boxes 0] 2] $die_y0 [lindex [dict get $boxes 2] 0] $h_high] \
    [list [lindex [dict get $boxes 2] 2] $die_y0 [expr {[lindex [dict get $boxes 2] 2] + $c1_south}] \
      [lindex [dict get $boxes 3] 1]]]
  set stacked 0
  set m9_top 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer eq "M8" && [$box isVia]} {
          foreach corridor $corridors {
            if {[overlaps [box_um $box] $corridor]} {
              incr stacked
            }
          }
        }
        if {$layer eq "M9"} {
          incr m9_top
        }
      }
    }
  }
  check "stream corridors" [expr {$stacked == 0 && $m9_top > 0}] \
    "no via from M7 to M8 in C1 and C2 below the top of H: $stacked found; M9 shapes $m9_top"
}

# scan chains
set scan_enable_faults 0
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] ""
    if {[net_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr scan_enable_faults
    }
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
check "scan flops" [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0 && $scan_enable_faults == 0}] \
  "[dict size $scan_flops] scan flops with SE from scan_en ($scan_enable_faults not), [llength $plain_flops] flops without scan"

set lengths {}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set faults {}
    set length 0
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set last ""
    while {$net ne "NULL" && $net ne ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "[llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] load inversions
      if {$inversions % 2} {
        lappend faults "inverted on the way to [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]"
        break
      }
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          lappend faults "ends on [$load getName]"
        }
        break
      }
      set last [$load getInst]
      if {![dict exists $scan_flops [$last getName]] || [dict get $scan_flops [$last getName]] ne ""} {
        lappend faults "[$last getName] seen twice"
        break
      }
      dict set scan_flops [$last getName] $chain
      incr length
      if {[net_source [[$last findITerm CLK] getNet]] ne $clock} {
        lappend faults "[$last getName] not on $clock"
      }
      set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [regexp $sync_first_stage [string map {\\ {}} [$last getName]]]} {
      lappend faults "ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $clock $length
    check "scan chain $chain" [expr {$length > 0 && [llength $faults] == 0}] \
      "$length flops on $clock from scan_in\[$chain\] to scan_out\[$chain\]; faults: [lrange $faults 0 2]"
  }
}
set orphans [llength [lmap {name chain} $scan_flops { expr {$chain eq "" ? $name : [continue]} }]]
check "scan coverage" [expr {$orphans == 0}] "every scan flop on exactly one chain; left out: $orphans"
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check "scan balance $clock" [expr {$spread <= 1}] "chain lengths $counts"
}

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
