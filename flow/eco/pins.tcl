source [file join [file dirname [info script]] .. common.tcl]

# The signal pins of the base's die, recorded from its database and put back on the second attempt's floorplan,
# since the pin placer orders the pins within their regions by the netlist.
set block_file $build/base_pins.tsv
if {$::env(ECO_PINS) eq "record"} {
  read_libraries SS
  read_db $::env(ECO_BASE)
  set out [open $block_file w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list [$bterm getName] [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
  close $out
  exit
}

open_stage 2_floorplan SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set shapes {}
set input [open $block_file]
while {[gets $input line] >= 0} {
  dict lappend shapes [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
}
close $input

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "eco pins: the base has no pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape [dict get $shapes $name] {
    lassign $shape status layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
  incr moved
  dict unset shapes $name
}
if {[dict size $shapes]} {
  error "eco pins: [dict size $shapes] pins of the base are not in the patched top, such as [lindex [dict keys $shapes] 0]"
}
puts "eco pins: $moved pins placed as in the base"
save_stage 2_floorplan
