source [file join [file dirname [info script]] .. common.tcl]

# signal pins of release 1.2's routed top, one shape a line
read_db $::env(PIN_SOURCE)
set out [open $::env(FROZEN_PINS) w]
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
