source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_floorplan SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# stream corridors, C1 and C2 from the south edge to the top of H
set boxes [dict map {camera inst} [partitions_by_camera $partition_master] { $inst getBBox }]
set channel [expr {[[dict get $boxes 2] xMin] - [[dict get $boxes 0] xMax]}]
set corridors [list \
  [list [[dict get $boxes 0] xMax] 0 [[dict get $boxes 2] xMin] [[dict get $boxes 1] yMin]] \
  [list [[dict get $boxes 2] xMax] 0 [expr {[[dict get $boxes 2] xMax] + $channel}] [[dict get $boxes 3] yMin]]]

# the top's grid: rails and straps in the channels and the column, M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions: their M6 pins take vias from the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# record store: the M5 straps cross its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# no via from M8 lands in a corridor, so no stack from M8 and M9 takes tracks from the streams there
# The corridors keep their M7 straps, which M8 feeds north of H, because M5 alone dropped 15 mV at the
# repeaters at the foot of C1.
proc overlaps_any {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M7" && [overlaps_any $box $corridors]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed vias from M7 to M8 taken out of the stream corridors"

read_wire_rc
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source $flow_dir/seoul_trk/bumps.tcl

save_stage 3_pdn
