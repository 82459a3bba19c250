source [file join [file dirname [info script]] .. common.tcl]

read_views SS
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [site_size $site] site_width row_height

# die from the partition outline, two rows of two with channels H, C1 and C2
set partitions [partitions_by_camera $partition_master]
if {[lsort [dict keys $partitions]] ne [lsort [dict keys $partition_slots]]} {
  error "floorplan: expected partitions for cameras [dict keys $partition_slots], found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set channel_x [snap_down $channel_limit $site_width]
set channel_y [snap_down $channel_limit $row_height]
set die_height [expr {$south_foot + 2 * $partition_height + $channel_y}]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
if {abs($die_width - [lindex $frozen_die 0]) > 1e-6 || abs($die_height - [lindex $frozen_die 1]) > 1e-6} {
  error "floorplan: die of $die_width x $die_height um, release 1.2's is [join $frozen_die { x }] um"
}

# die pins as release 1.2 placed them, since the speed grade goes into the same socket
set shapes {}
set input [open $::env(FROZEN_PINS)]
while {[gets $input line] >= 0} {
  dict lappend shapes [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
}
close $input

# The east partitions stand so that C2 opens at or west of the frozen cam3 pins, which lie partly under the
# wider south-east partition otherwise, so that their stream leaves the south strip straight into C2.
set c2_pin_west $die_width
dict for {name boxes} $shapes {
  if {![string match $c2_pins $name]} continue
  foreach box $boxes {
    set c2_pin_west [expr {min($c2_pin_west, [um [lindex $box 2]])}]
  }
}
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set east_x [expr {min($partition_width + $channel_x, [snap_down [expr {$c2_pin_west - $partition_width - $m5_pitch}] $site_width])}]
set column_x [expr {$east_x + $partition_width + $channel_x}]
set column_width [expr {$die_width - $column_x}]

# record store in the column's north half, pins facing one pin channel
set srams [insts_of $sram_master]
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
set m3_pitch [um [[$tech findLayer M3] getPitch]]
set pin_channel [snap_up [expr {2 * $signal_pins * $pin_channel_share * $m3_pitch}] $site_width]
set sram_span [expr {2 * $sram_width + $pin_channel}]
if {$column_width < $sram_span + 2 * $sram_halo} {
  error "floorplan: column of $column_width um is narrower than the record store ($sram_span um)"
}
if {$die_height - $sram_height - $sram_halo < $min_logic_band} {
  error "floorplan: record store of $sram_height um leaves less than $min_logic_band um for the top's logic"
}
puts [format "floorplan: partition %.3f x %.3f um, column %.3f um, sram pin channel %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $column_width $pin_channel $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# partitions, all at R0, with no rows and so no rails under them
dict for {camera slot} $partition_slots {
  lassign $slot column row
  set x [expr {$column * $east_x}]
  set y [expr {$south_foot + $row * ($partition_height + $channel_y)}]
  set inst [dict get $partitions $camera]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  # place_macro moves the block east onto the next spot that puts its pins on tracks, which can widen C1 past
  # its limit, so such a block is placed again a track further west
  if {[um [lindex [$inst getLocation] 0]] > $x + 1e-6} {
    set back [expr {$x - $m5_pitch}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $back $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  # a row's height more on each side, so that no rail of the top touches the partition or ends beside it
  set box [$inst getBBox]
  cut_rows_under [list [expr {[um [$box xMin]] - $row_height}] [expr {[um [$box yMin]] - $row_height}] \
    [expr {[um [$box xMax]] + $row_height}] [expr {[um [$box yMax]] + $row_height}]]
}

# address and control pins at the bottom, toward the top's logic
set x [expr {$column_x + ($column_width - $sram_span) / 2}]
set x [snap_down $x $site_width]
set y [expr {$die_height - $sram_height - [um [[$tech findLayer M4] getPitch]]}]
lassign $srams west east
place_macro -macro_name [$west getName] -location [list $x $y] -orientation R180
place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $pin_channel}] $y] -orientation MX
foreach inst $srams {
  $inst setPlacementStatus FIRM
}
set y [um [[$west getBBox] yMin]]
set keepout [list [expr {$x - $sram_halo}] [expr {$y - $sram_halo}] [expr {$x + $sram_span + $sram_halo}] $die_height]
cut_rows_under $keepout
create_blockage -region $keepout

# channels and the column's north half take repeaters only, so global placement keeps the top's logic
# in the column's south half, and the streams' gates in the strip along the south edge
set edges [dict map {camera inst} $partitions {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
lassign [dict get $edges 0] - south_low c1_low h_low
lassign [dict get $edges 3] c1_high h_high c2_low
set slice_top [expr {$south_low + $slice_band}]
foreach region [list \
  [list $c1_low $south_low $c1_high $die_height] \
  [list $c2_low $slice_top $column_x $die_height] \
  [list 0 $h_low $column_x $h_high] \
  [list $column_x [expr {$die_height / 2}] $die_width $die_height]] {
  create_blockage -soft -region $region
}

# no rows along the edges that carry pins, so that no rail, and no strap that ends on a rail, reaches the pins
# A VSS rail on the die's south edge took its M5 straps under the pins there.
cut_rows_under [list 0 0 $die_width $pin_edge_margin]
cut_rows_under [list 0 $h_low $pin_edge_margin $h_high]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# die pins as release 1.2 placed them
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "floorplan: release 1.2 has no die pin $name"
  }
  foreach shape [dict get $shapes $name] {
    lassign $shape status layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
  dict unset shapes $name
}
if {[dict size $shapes]} {
  error "floorplan: [dict size $shapes] die pins of release 1.2 are missing here, such as [lindex [dict keys $shapes] 0]"
}

source $flow_dir/scan_swap.tcl

# cam3's slice in C2 right above the south strip, clear of the strip under the south-east partition that
# cam2's stream crosses, where global routing overflowed with the slice placed freely
# The scan swap makes new instances of the flops, so the group is filled after it.
set region [odb::dbRegion_create $block slice_c2]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $c2_low] [dbu $south_low] [dbu $column_x] [dbu $slice_top]
set group [odb::dbGroup_create $region slice_c2]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $slice_c2_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan: no instance matches $slice_c2_pattern"
}
puts "floorplan: $members registers of cam3's slice in C2"

report_utilization $build/reports/2_floorplan_utilization.txt
save_stage 2_floorplan
