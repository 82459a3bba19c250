# constraints, macros and supplies of a placed level, as CI demands them before the flow goes on
# LEVEL=NAME BUILD_DIR=build/NAME SDC=FILE [DB=FILE.odb] $(PNR) scripts/check_gates.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/3_place_gp.odb"}]
read_libraries SS
read_db $database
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

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# constraints
# Every message while the SDC is read counts as a fault, because the reader only warns about an object
# that matches nothing and then drops the whole command or the unmatched part of it.
set sdc_log ""
set sdc_failed [catch {tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]} sdc_error]
set messages [lsearch -all -inline -regexp [split $sdc_log \n] {^\[(WARNING|ERROR)|^(Warning|Error):}]
if {$sdc_failed} {
  lappend messages "read_sdc stopped: $sdc_error"
}
check "constraints" [expr {[llength $messages] == 0}] \
  "[file tail $::env(SDC)] read with [llength $messages] messages: [join [lrange $messages 0 2] { / }]"

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
set count 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $setup_log -> count
set names [lmap line [split $setup_log \n] { expr {[regexp {^\s+\S} $line] ? [string trim $line] : [continue]} }]
check "unconstrained endpoints" [expr {$count == 0 && [string first "nconstrained" $setup_log] < 0}] \
  "$count endpoints without a clocked check: [lrange $names 0 2]"

# macros
set grid [$tech getManufacturingGrid]
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set unfixed {}
set outside {}
set off_grid {}
set turned {}
set overlapping {}
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed "$name [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend outside $name
  }

  # place_macro puts each signal pin on a track of its layer, and the manufacturing grid alone
  # (1 nm here) would let any position pass
  lassign [$inst getLocation] x y
  set stray ""
  if {$x % $grid || $y % $grid} {
    set stray "origin"
  }
  foreach iterm [$inst getITerms] {
    if {$stray ne ""} break
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach geometry [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} continue
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set grid_lines [$tracks getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set grid_lines [$tracks getGridX]
      }
      if {[lsearch -exact -integer -sorted $grid_lines $centre] < 0} {
        set stray [[$iterm getMTerm] getName]
      }
      break
    }
  }
  if {$stray ne ""} {
    lappend off_grid "$name ($stray)"
  }

  set allowed [expr {[dict exists $macro_orientations [$master getName]] ? [dict get $macro_orientations [$master getName]] : {}}]
  if {[$inst getOrient] ni $allowed} {
    lappend turned "$name [$inst getOrient]"
  }
  foreach {other other_box} $placed {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend overlapping "$name and $other"
    }
  }
  lappend placed $name $box
}
set macro_count [expr {[llength $placed] / 2}]
check "macros fixed" [expr {$macro_count > 0 && [llength $unfixed] == 0}] "$macro_count macros, not fixed: [lrange $unfixed 0 2]"
check "macros in core" [expr {[llength $outside] == 0}] "outside the core: [lrange $outside 0 2]"
check "macro grid" [expr {[llength $off_grid] == 0}] "off the manufacturing grid or with pins off their tracks: [lrange $off_grid 0 2]"
check "macro orientation" [expr {[llength $turned] == 0}] "orientations allowed: $macro_orientations; others: [lrange $turned 0 2]"
check "macro overlap" [expr {[llength $overlapping] == 0}] "overlaps: [lrange $overlapping 0 2]"

# supplies
# Cells are not on their rows before legalization, so the grid is checked as drawn and the cells by their pins.
read_wire_rc
foreach net_name {VDD VSS} {
  set grid_log ""
  set grid_failed [catch {tee -variable grid_log -quiet [list check_power_grid -net $net_name -floorplanning]} grid_error]
  set faults [lsearch -all -inline -regexp [split $grid_log \n] {^\[(WARNING|ERROR)}]
  if {$grid_failed} {
    lappend faults $grid_error
  }
  check "power grid $net_name" [expr {[llength $faults] == 0}] \
    "[llength $faults] faults in the shapes of the net: [lrange $faults 0 1]"
}

set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {$supply_pins > 0 && [llength $loose] == 0}] \
  "$supply_pins supply pins on VDD or VSS by kind; not: [llength $loose] [lrange $loose 0 2]"

puts "gates $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
