source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# scan chains of the base database in shift order, traced from each scan input through buffers
read_libraries SS
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

proc buffered {master} {
  regexp {^(BUF|HB)} [$master getName]
}

# the next scan flop whose SI the net reaches, through buffers, or the scan output
proc next_in_chain {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[buffered $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco chains: [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  lindex $found 0
}

set out [open $build/chains.tsv w]
set total 0
foreach chain [concat {*}[dict values $scan_chains]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while 1 {
    lassign [next_in_chain $net] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "eco chains: chain $chain ends at $item"
      }
      break
    }
    puts $out "$chain\t$position\t[$item getName]"
    incr position
    set net [[$item findITerm QN] getNet]
  }
  puts "chain $chain: $position flops"
  incr total $position
}
close $out

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $total} {
  error "eco chains: $total of $flops scan flops are on a chain"
}
puts "eco chains: $total scan flops on chains"
