set design seoul_trk
set partition_views [file dirname $::env(BUILD_DIR)]/trk_cam/views
set block_lefs [list $partition_views/trk_cam.lef]
set block_libs [dict create]
foreach {corner view} {SS slow FF fast TT typical} {
  dict set block_libs $corner [list $partition_views/trk_cam_$view.lib]
}

# floorplan
set partition_master trk_cam
# column and row of each camera's partition: 0 south-west, 1 north-west, 2 south-east, 3 north-east
set partition_slots {0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1}}
set channel_limit 12.0
set aspect [expr {4.0 / 3.0}]
# release 1.2's die in um, whose outline and pins the speed grade keeps
set frozen_die {509.76 382.32}
# strip along the south edge where the top joins die pins to the partitions' stream pins
set south_foot 5.4
# die pins that C2 must open beside
set c2_pins {cam3_*}
# cam3's stream slice by instance name, kept in C2 in a band this high right above the south strip
set slice_c2_pattern {^g_stream\\?\[3\\?\]\.g_slice\.}
set slice_band 40.0
# band along the south edge and the mouth of H without rows, clear of the pins
set pin_edge_margin 1.08
set sram_master fakeram7_2048x39
set sram_halo 2.0
set macro_orientations {trk_cam R0 fakeram7_2048x39 {R180 MX}}
set min_logic_band 100.0
set pin_channel_share 0.5
# the grid has M6 straps across H, so the west pins keep to M4
set pin_layers_hor {M4}
set pin_layers_ver {M5 M7}
set tap_distance 25
# ports on the south edge, west to east, and the partition whose stream each group feeds
set south_groups {
  cam0 {cam0_*} partition0
  cam1 {cam1_*} C1
  cam2 {cam2_*} partition2
  cam3 {cam3_*} C2
  rec {rec_*} column
  pose {pose_*} column
}
set west_pins {core_clk ring_clk core_rst_n ring_rst_n ring_in* ring_out* scan_*}

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {core_clk {16 17} ring_clk {18}}
set sync_first_stage {\.meta(_reg)?(\[[0-9]+\])?(_reg)?(\$.*)?$}
set scan_strip 10.0
# buffer between each chain's last flop and its scan_out port
set scan_out_buffer BUFx2_ASAP7_75t_R

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.6
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_pitch 2.7
set m7_offset 1.5
# M7 straps every 2.7 um rather than 10.8, and M8 and M9 at 2 um, the widest that the technology LEF allows,
# because the partitions draw nearly all of the die's current through their M6 pins, where the first sign-off
# run of the top read 3.1% of drop against 1.9%.
set m8_width 2.0
set m8_pitch 6.0
set m8_offset 2.0
set m9_width 2.0
set m9_pitch 6.0
set m9_offset 2.0
# via cut pitches that keep V6 and V8 arrays within the rule deck's spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_first 25.0
set bump_size 16.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
# SLVT is capped at 32% of cells, and placement leaves two points of that to the repairs after it
set slvt_share_max 0.30

# IR estimate at typical, each partition drawing what its own estimate gives
# Until the workload's activity is read, every net toggles in this share of cycles.
set ir_activity 0.2
set ir_scale 1.25
set ir_limit_pct 1.9
set supply_volts 0.7
set sram_power_mw {fakeram7_2048x39 1.4}
set partition_power_file [file dirname $::env(BUILD_DIR)]/trk_cam/reports/3_place_power.txt
set bump_file signoff/seoul_trk_1200_bumps.toml

# clock tree
# Clock wires are estimated on M5 (19 ohm per mm), not at the platform's 51 ohm per mm blend.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
# at SS, so that the clock pins stay under 60 ps at typical
set clock_max_slew 75
set clock_cluster_size 24
set sram_clock_pin clk
# the trunk along H to the partitions' core_clk pins
set trunk_clock core_clk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_pad_buffer BUFx4_ASAP7_75t_L
set trunk_pad_limit 16
set trunk_repeater_distance 100
set setup_margin 10
set hold_margin 15
# hold kept above the margin at the die outputs when the ECO trims their hold buffers, in ps
set eco_hold_guard 15
# behind the die inputs the ECO trims only where setup at SS is under the target, and keeps a smaller guard,
# because the top's sign-off times the inputs against the same reference register as the router does
set eco_input_setup_target 10
set eco_input_hold_guard 5
# paths under the setup target at SS lose hold buffers while hold through each stays above the floor, in ps
set eco_trim_paths 200
set eco_trim_setup_target 5
set eco_trim_hold_floor 45
# Die outputs keep this much setup at SS after the Vt stage, in ps. Flat timing takes as its reference a
# register that the trunk reaches earlier than the top's own mean arrival, and read rec_ready 76 ps and
# pose_data[164] 58 ps later than the top alone on this layout, so an output needs 76 ps and a margin.
set eco_output_setup_target 90

# routing
# seconds after which a detailed route that has not closed is stopped
set route_time_limit 2400

# Vt recovery
# setup at SS in func: an endpoint keeps min(margin, its starting slack) less the tolerance, in ps
set vt_setup_margin 40
set vt_setup_tolerance 0.5
# spare slack beyond the margin that each batch asks of a cell, in ps, largest first
set vt_slack_steps {200 120 80 50 30 15 5}
# hold at FF in func and shift, by the same rule
set vt_hold_margin 15
set vt_hold_tolerance 0.5
# endpoints under this slack are written down with their starting slack, in ps, and the rest get the full margin
set vt_watch 200
# not candidates: the synchronizers' flops, since a slower first stage resolves more slowly at SS
set vt_keep_registers {^(u_config\.u_sync|u_status_sync\.u_levels|u_core_reset|u_ring_reset)\.}
set vt_keep_masters {ICG* TAPCELL* FILLER* DECAP*}
# flavours in order of rising threshold
set vt_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
