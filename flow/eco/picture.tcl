# outlines of the routed ECO's macros and cells, with those that the change added or resized marked, for
# flow/eco/picture.py to draw
source [file join [file dirname [info script]] .. kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $sram_lefs [list $::env(PARTITION_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set changed {}
foreach list $::env(CELL_LISTS) {
  set input [open $list]
  while {[gets $input line] >= 0} {
    lassign [split $line \t] kind name master
    if {$kind ne "removed"} {
      dict set changed $name 1
    }
  }
  close $input
}

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units"
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $changed [$inst getName]]} {
    set kind changed
    incr marked
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "eco picture: $marked of [dict size $changed] changed cells marked"
