source [file join [file dirname [info script]] .. common.tcl]

read_views SS
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# sram row and pin channels
set srams [insts_of $sram_master]
set sram_count [llength $srams]
if {$sram_count == 0 || $sram_count % 2} {
  error "floorplan: expected an even number of $sram_master, found $sram_count"
}
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
lassign [site_size $site] site_width row_height
set m3_pitch [um [[$tech findLayer M3] getPitch]]
set pin_channel [snap_up [expr {2 * $signal_pins * $pin_channel_share * $m3_pitch}] $site_width]
set row_width [expr {$sram_count * $sram_width + $sram_count / 2 * $pin_channel}]

# outline
# The die keeps release 1.2's height, which two rows of partitions and the channel between them fill, and
# widens to hold the synthesized area at the starting utilization.
if {[llength $frozen_die]} {
  lassign $frozen_die die_width die_height
} else {
  set die_height $die_height_kept
  set core_height [expr {$die_height - 2 * $die_margin}]
  set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]
  set core_width [tcl::mathfunc::max $core_width [expr {$min_die_width - 2 * $die_margin}] \
    [snap_up [expr {$row_width + 2 * $sram_halo}] $site_width]]
  set die_width [expr {$core_width + 2 * $die_margin}]
}
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
set logic_band [expr {$core_height - $sram_height - $sram_halo}]
if {$logic_band < $min_logic_band} {
  error "floorplan: core of $core_width x $core_height um leaves $logic_band um below the SRAMs"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, pin channel %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $pin_channel $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $tracks_script

# sram row along the north edge
# each pair faces its pin channel, and the flip puts address and control pins at the bottom, toward the lanes
# place_macro puts the pins on their tracks and may round up by part of a pitch, so the row aims one M4 pitch low
set core_top [expr {$die_margin + $core_height}]
set x [expr {$die_margin + $sram_halo}]
set y [expr {$core_top - $sram_height - [um [[$tech findLayer M4] getPitch]]}]
foreach {west east} $srams {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R180
  set x [expr {$x + $sram_width + $pin_channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation MX
  set x [expr {$x + $sram_width}]
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# rows only below the sram row, so the pin channels stay free for routing
set band_top [expr {[um [[[lindex $srams 0] getBBox] yMin]] - $sram_halo}]
set keepout [list $die_margin $band_top [expr {$die_margin + $core_width}] $core_top]
cut_rows_under $keepout
create_blockage -region $keepout

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# pins
set stream {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match $stream_pins $name]} {
    lappend stream $name
  } else {
    lappend east $name
  }
}
set stream_end [expr {$die_width - $die_margin - $sram_halo}]
set_io_pin_constraint -pin_names [lsort -dictionary $stream] \
  -region bottom:[expr {$stream_end - $stream_span}]-$stream_end
set_io_pin_constraint -pin_names [lsort -dictionary $east] \
  -region right:[expr {$die_margin + $sram_halo}]-[expr {$band_top - $sram_halo}]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

source $flow_dir/scan_swap.tcl

report_utilization $build/reports/2_floorplan_utilization.txt
save_stage 2_floorplan
