source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The patched netlist as the base database holds it: scan flops, the base's chains in their order around the
# registers that the change removes, and each new flop shifting from its own output until it is stitched
# by location. Registers pair by name between the two netlists.
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $sram_lefs $block_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

source $flow_dir/scan_swap.tcl

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_[$flop getId]"]
    $output connect $net
  }
  return $net
}

set chains {}
set input [open $build/chains.tsv]
while {[gets $input line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $input

set report [open $build/reports/eco_target.txt w]
set kept {}
dict for {chain names} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set count 0
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      puts $report "removed flop $name (chain $chain)"
      continue
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    dict set kept $name 1
    incr count
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts $report "chain $chain: $count of [llength $names] base flops kept"
}

set added 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $kept [$inst getName]]} continue
  [$inst findITerm SI] connect [output_net $inst]
  puts $report "new flop [$inst getName]"
  incr added
}
puts $report "new flops $added"
close $report
puts [exec grep -v "^new flop " $build/reports/eco_target.txt]

# Gates and nets of the two netlists share names by chance only, so the patched netlist's get names of their own,
# and only registers, clock gates, macros and ports pair with the base by name.
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} continue
  $inst rename "eco_[$inst getName]"
  incr renamed
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  $net rename "eco_[$net getName]"
}
puts "eco target: $renamed gates renamed"

write_verilog $build/eco_target.v
