set design trk_cam
set block_lefs {}
set block_libs {SS {} FF {} TT {}}

# floorplan
set utilization 0.53
# {width height} of the die in um, frozen with the RTL; empty derives the width from the netlist
set frozen_die {}
# release 1.2's height and width, the least that the speed grade's partition takes
set die_height_kept 182.52
set min_die_width 178.416
set die_margin 1.08
set sram_master fakeram_256x128
set sram_halo 2.0
set macro_orientations {fakeram_256x128 {R180 MX}}
# share of an SRAM's pin wires that run down the pin channel on M3; the rest climb to M5 over the banks
set pin_channel_share 0.5
set min_logic_band 20.0
set stream_pins {cam_*}
set stream_span 40.0
set pin_layers_hor {M4}
set pin_layers_ver {M5}
set tap_distance 25

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {core_clk {0 1 2} ring_clk {3}}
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

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.6
# SLVT is capped at 32% of cells, and placement leaves two points of that to the repairs after it
set slvt_share_max 0.30

# IR estimate at typical
# Until the workload's activity is read, every net toggles in this share of cycles.
set ir_activity 0.2
set ir_scale 1.25
set ir_limit_pct 0.5
set supply_volts 0.7
set sram_power_mw {fakeram_256x128 2.0}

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
set setup_margin 10
# hold margin at FF for the routed wires and for flat timing, which read hold inside a partition a few ps worse
set hold_margin 15

# routing
# seconds after which a detailed route that has not closed is stopped
set route_time_limit 2400

# Vt recovery
# setup at SS in func: an endpoint keeps min(margin, its starting slack) less the tolerance, in ps
# The partition keeps 20 ps, as release 1.0's partition did, against the top's 40, because the router's
# extraction read within 6 ps of sign-off's here and flat timing reads its paths only 4 to 6 ps worse.
set vt_setup_margin 20
set vt_setup_tolerance 0.5
# spare slack beyond the margin that each batch asks of a cell, in ps, largest first
set vt_slack_steps {200 120 80 50 30 15 5}
# hold at FF in func and shift, by the same rule
set vt_hold_margin 15
set vt_hold_tolerance 0.5
# endpoints under this slack are written down with their starting slack, in ps, and the rest get the full margin
set vt_watch 200
# not candidates: the status synchronizer's flops, since a slower first stage resolves more slowly at SS
set vt_keep_registers {^u_registers\.u_status_sync\.}
set vt_keep_masters {ICG* TAPCELL* FILLER* DECAP*}
# flavours in order of rising threshold
set vt_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
