# picture of a stage's DEF, drawn by the open tool with QT_QPA_PLATFORM=offscreen
source [file join [file dirname [info script]] kit.tcl]

set block_lefs {}
if {$::env(LEVEL) eq "seoul_trk"} {
  lappend block_lefs [file dirname $::env(BUILD_DIR)]/trk_cam/views/trk_cam.lef
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $sram_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# macros, blockages and either the density of placed cells or the signal wires, WIDTH pixels across
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES) ne "" && $::env(WIRES)}]
set options {}
if {!$wires} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend options [list "Layers/[$layer getName]" false]
  }
}
lappend options {Nets/Power false} {Nets/Ground false} [list "Heat Maps/Placement Density" [expr {!$wires}]]
save_image -width $::env(WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE)
