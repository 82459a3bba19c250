# scan chains by location, one clock domain to a chain, after the first global placement
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# serpentine order in horizontal strips
proc location_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int([um $y] / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [net_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

set report [open $build/reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no scan flops on $clock"
  }
  set flops [location_order [dict get $domains $clock] $scan_strip]
  set count [llength $flops]
  set chain_count [llength $chains]
  set start 0
  foreach chain $chains index [lsearch -all $chains *] {
    set end [expr {($index + 1) * $count / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # never end on the first stage of a synchronizer, whose output may be metastable in capture
    set last [expr {[llength $members] - 1}]
    set tail $last
    while {$tail >= 0 && [regexp $sync_first_stage [string map {\\ {}} [[lindex $members $tail] getName]]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    if {$tail != $last} {
      set moved [lindex $members $tail]
      set members [linsert [lreplace $members $tail $tail] end $moved]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
        $output connect $previous
      }
    }

    # the scan output was tied low until now, so buffer_ports left it without a buffer: the chain's last
    # flop drives the port through one of its own, placed on the flop, as every other port has
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    set last_flop [lindex $members end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      foreach driver [$tied getITerms] {
        set tie [$driver getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    }
    puts $report "chain $chain $clock [llength $members] flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
  }
}
close $report
# supplies of the scan output buffers
global_connect
puts [exec cat $build/reports/scan_chains.txt]
