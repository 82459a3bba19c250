source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow eco settings.tcl]

# the patched netlist taken into the routed base: new cells placed among locked ones, new flops stitched
# into their nearest chains, and new clock pins hung on the nearest leaf of their clock's routed tree
read_libraries SS
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set reports $build/reports

set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

follow_edits
remove_fillers
tee -file $reports/eco_update.txt [list update_netlist $::env(ECO_TARGET)]

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed {}
dict for {name item} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# placement: only new cells and those that changed their master move
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# The change lands among the multiply-accumulate units, the densest part of the top, so new cells are spread
# by a placement that judges congestion from global routes, with every cell of the base held where it stands.
set new_cells [lmap inst $added { $inst getName }]
set_placement_padding -instances $new_cells -left $eco_padding -right $eco_padding
global_placement -incremental -routability_driven -density $eco_place_density
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# chains as the base left them, without the removed flops
set chains {}
set chain_of {}
set input [open $build/chains.tsv]
while {[gets $input line] >= 0} {
  lassign [split $line \t] chain position name
  set flop [$block findInst $name]
  if {$flop ne "NULL"} {
    dict lappend chains $chain $flop
    dict set chain_of $flop $chain
  }
}
close $input

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# through buffers and inverters back to the cell or port that drives a clock
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $net]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $net]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

# leaf nets of a clock root: nets below it through buffers that reach clock pins of sinks
proc clock_leaves {root_net} {
  set leaves {}
  set waiting [list $root_net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set report [open $reports/eco_netlist.txt w]

# clock pins of new flops and clock gates onto the nearest leaf of the same clock
set clock_moves 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG|DLL)} $master]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "eco netlist: [$inst getName] has no clock"
  }
  lassign [clock_root $net] kind root root_net
  if {$kind eq "none"} {
    error "eco netlist: the clock of [$inst getName] has no driver"
  }
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root_net] {
    set driver [net_driver_inst $leaf]
    if {$driver eq "" || $leaf eq $root_net && $kind eq "port"} continue
    set here [distance $inst $driver]
    if {$best eq "" || $here < $best_distance} {
      set best $leaf
      set best_distance $here
    }
  }
  if {$best eq ""} {
    set best $root_net
  }
  if {$best ne $net} {
    $pin disconnect
    $pin connect $best
    incr clock_moves
  }
  puts $report "clock [$inst getName] ($master): $root, leaf [$best getName], [format %.1f [um $best_distance]] um"
}

# new flops into the nearest chain of their clock that is still short of an even share, so that the chains of a
# clock stay within one flop of each other's length
set new_flops {}
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain [net_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $domain]} {
      error "eco netlist: [$inst getName] is clocked from '$domain', which has no chain"
    }
    dict lappend new_flops $domain $inst
  }
}
set stitched 0
dict for {domain flops} $new_flops {
  set numbers [dict get $scan_chains $domain]
  set total [llength $flops]
  foreach chain $numbers {
    incr total [llength [dict get $chains $chain]]
  }
  set share [expr {($total + [llength $numbers] - 1) / [llength $numbers]}]
  foreach inst $flops {
    set choice ""
    foreach chain $numbers {
      if {[llength [dict get $chains $chain]] >= $share} continue
      foreach member [dict get $chains $chain] {
        set gap [distance $inst $member]
        if {$choice eq "" || $gap < [lindex $choice 0]} {
          set choice [list $gap $member $chain]
        }
      }
    }
    if {$choice eq ""} {
      error "eco netlist: no chain of $domain has room for [$inst getName]"
    }
    lassign $choice gap member chain
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $member]

    # the stage after the member takes its scan input from the new flop, which takes the member's old one
    if {$index == [llength $members] - 1} {
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set old [$bterm getNet]
      set new [[$inst findITerm QN] getNet]
      $bterm disconnect
      $bterm connect $new
    } else {
      set next_si [[lindex $members [expr {$index + 1}]] findITerm SI]
      set old [$next_si getNet]
      $next_si disconnect
      $next_si connect [[$inst findITerm QN] getNet]
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $old
    dict set chains $chain [linsert $members [expr {$index + 1}] $inst]
    incr stitched
    puts $report "scan [$inst getName]: chain $chain after [$member getName], [format %.1f [um $gap]] um"
  }
}

dict for {chain members} $chains {
  puts $report "chain $chain: [llength $members] flops"
}
puts $report "cells added [llength $added], removed [llength $removed], resized [llength $resized]"
puts $report "flops stitched $stitched, clock pins moved $clock_moves"
close $report

set lists [open $reports/eco_cells_netlist.tsv w]
foreach inst $added { puts $lists "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach name $removed { puts $lists "removed\t$name\t[lindex [dict get $before $name] 0]" }
foreach inst $resized { puts $lists "resized\t[$inst getName]\t[[$inst getMaster] getName]" }
close $lists
puts [exec tail -8 $reports/eco_netlist.txt]

# the nets that changed are routed globally, for the detailed route of the next stage
set figures [follow_edits]
global_route -end_incremental
puts "global route: $figures"
save_stage eco_2_netlist
