# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the record SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# drivers and loads
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# scan chains by clock
# bits 4N+3 are the ring_clk chains of the partitions and bit 18 the top's, the others run on core_clk
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17}
set ring_chains {3 7 11 15 18}
set core_scan_in [lmap bit $core_chains { string cat scan_in \[ $bit \] }]
set core_scan_out [lmap bit $core_chains { string cat scan_out \[ $bit \] }]
set ring_scan_in [lmap bit $ring_chains { string cat scan_in \[ $bit \] }]
set ring_scan_out [lmap bit $ring_chains { string cat scan_out \[ $bit \] }]

# core_clk: its chains and the functional ports, at half the period
set core_in [get_ports [concat $core_scan_in {cam*_data* cam*_frame* cam*_last cam*_valid rec_data* rec_cam* rec_head rec_last rec_valid pose_ready}]]
set core_out [get_ports [concat $core_scan_out {cam*_ready rec_ready pose_data* pose_tag* pose_valid}]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk: its chains and the ring ports, at half the period
set ring_in [get_ports [concat $ring_scan_in ring_in*]]
set ring_out [get_ports [concat $ring_scan_out ring_out*]]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
# core_rst_n is asynchronous at the pin and enters a two-flop synchronizer, so only a bound of one core_clk period applies
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# ring_rst_n is asynchronous at the pin and enters a two-flop synchronizer, so only a bound of one ring_clk period applies
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

# crossings
# every crossing is a level into a two-flop synchronizer or data held under such a level, so each path
# is bounded to one functional core_clk period without clock latency and settles before its level is seen
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same bound in the other direction, where the ring_clk period leaves ten times the room
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
