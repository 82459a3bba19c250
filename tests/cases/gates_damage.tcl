# writes a copy of a level's first placement with one fault, and the gate that must fail on it
# LEVEL=NAME BUILD_DIR=build/NAME CASE=NAME OUT_DIR=DIR $(PNR) tests/cases/gates_damage.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_db $build/3_place_gp.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set case $::env(CASE)
lassign [insts_of $sram_master] first second
foreach inst [list $first $second] {
  $inst setPlacementStatus PLACED
}

switch $case {
  unconstrained_output {
    # a new output port on a register's output, with no output delay
    set flop ""
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
      }
    }
    set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] probe_out]
    $port setIoType OUTPUT
    set gate "unconstrained endpoints"
  }
  macro_overlap {
    $second setLocation {*}[$first getLocation]
    set gate "macro overlap"
  }
  macro_off_grid {
    # 10 nm is on the manufacturing grid, but takes every pin off its track
    lassign [$first getLocation] x y
    $first setLocation $x [expr {$y - 10}]
    set gate "macro grid"
  }
  macro_outside_core {
    # a whole number of M4 pitches, so that the pins stay on their tracks
    lassign [$first getLocation] x y
    $first setLocation $x [expr {$y + 100 * [[$tech findLayer M4] getPitch]}]
    set gate "macros in core"
  }
  macro_orientation {
    # turned where it stands
    set before [$first getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $first setOrient R0
    lassign [$first getLocation] x y
    set after [$first getBBox]
    $first setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    set gate "macro orientation"
  }
  supply_pin {
    set cell ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [string match SDF* [[$inst getMaster] getName]]} {
        set cell $inst
        break
      }
    }
    [$cell findITerm VDD] disconnect
    set gate "supply pins"
  }
  power_grid {
    # the rails lose the vias that join them to the straps above M2
    set removed 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "no via on M2 to take out"
    }
    set gate "power grid VDD"
  }
  default {
    error "no damage case $case"
  }
}
foreach inst [list $first $second] {
  $inst setPlacementStatus FIRM
}

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$case.odb
set out [open $::env(OUT_DIR)/$case.expect w]
puts $out $gate
close $out
puts "damaged copy $case written, where '$gate' must fail"
