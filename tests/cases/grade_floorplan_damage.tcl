# writes a copy of a placed level of the speed grade with known faults, and the checks that must fail on it
# LEVEL=NAME BUILD_DIR=build/grade_1200/NAME [STAGE=3_place] $(PNR) tests/cases/grade_floorplan_damage.tcl
source [file join [file dirname [info script]] .. .. grade_1200 flow common.tcl]

read_db $build/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}].odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set expected {}

# an SRAM turned back to R0, so its pins face west and its address pins north
set sram [lindex [insts_of $sram_master] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
lappend expected "sram orientation"

# a cell pushed under that SRAM's keep-out
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$sram getLocation] x y
    $inst setLocation [expr {$x - [dbu 1.0]}] [expr {$y + [dbu 1.0]}]
    break
  }
}
lappend expected "sram keep-out"

# signals allowed one layer higher than the level may use
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
lappend expected "routing layers"

# the first chain cut from its scan output
set chain [lindex [dict get $scan_chains core_clk] 0]
[$block findBTerm "scan_out\[$chain\]"] disconnect
lappend expected "scan chain $chain"

if {$level eq "seoul_trk"} {
  # the eastern partitions moved east, which widens C1 (9.3 um here) past its limit
  set partitions [partitions_by_camera $partition_master]
  foreach camera {2 3} {
    set inst [dict get $partitions $camera]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dbu 4.0]}] $y
  }
  lappend expected "channels"

  # a register of cam3's slice moved out of C2 into the south strip
  foreach inst [$block getInsts] {
    if {[regexp $slice_c2_pattern [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [dbu 300.0] [dbu 2.0]
      break
    }
  }
  lappend expected "stream slice"

  # a via from M7 to M8 in the C1 corridor
  set left [[[dict get $partitions 0] getBBox] xMax]
  set swire [lindex [[$block findNet VDD] getSWires] 0]
  odb::dbSBox_create $swire [$tech findVia VIA78] [expr {$left + [dbu 3.0]}] [dbu 100.0] STRIPE
  lappend expected "stream corridors"

  # the soft blockages taken off the channels
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  lappend expected "keep-outs"
} else {
  # a stream pin moved to the north edge
  set bpin [lindex [[$block findBTerm "cam_data\[0\]"] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set top [[$block getDieArea] yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [dbu 20.0] [expr {$top - $width}] [expr {[dbu 20.0] + $width}] $top
  lappend expected "pin sides"
}

write_db $build/damaged.odb
set out [open $build/damaged.expect w]
puts $out [join $expected \n]
close $out
puts "damaged copy written with [llength $expected] faults: [join $expected {, }]"
