# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is held low, so every scan flop takes its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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

# core_clk: feature streams
set streams [get_ports {cam*_data* cam*_frame* cam*_last cam*_valid}]
set_input_delay {*}$core -max 420 $streams
set_input_delay {*}$core -min 0 $streams
set_output_delay {*}$core -max 420 [get_ports cam*_ready]
set_output_delay {*}$core -min 0 [get_ports cam*_ready]

# core_clk: keyframe records
set records [get_ports {rec_data* rec_cam* rec_head rec_last rec_valid}]
set_input_delay {*}$core -max 470 $records
set_input_delay {*}$core -min 0 $records
set_output_delay {*}$core -max 470 [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# core_clk: pose
set pose [get_ports {pose_data* pose_tag* pose_valid}]
set_output_delay {*}$core -max 380 $pose
set_output_delay {*}$core -min 0 $pose
set_input_delay {*}$core -max 380 [get_ports pose_ready]
set_input_delay {*}$core -min 0 [get_ports pose_ready]

# ring_clk: ring
set_input_delay {*}$ring -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# resets
# core_rst_n is asynchronous at the pin and enters a two-flop synchronizer, bounded to one core_clk period
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# ring_rst_n is asynchronous at the pin and enters a two-flop synchronizer, bounded to one ring_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

# scan
# scan_in reaches only the scan inputs, which scan_en keeps unselected here, so it is bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# scan_out repeats the last register of a chain here, so it is bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]

# crossings
# each crossing is a synchronizer or a bus that one qualifies, bounded to a core_clk period without clock latency,
# so that the bus settles before its qualifier leaves the two synchronizer stages
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# a core_clk period is a tenth of the ring_clk period, so status settles long before its qualifier is seen
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_in and the resets get a clocked arrival, so no endpoint behind them is unconstrained; their bounds above still apply
set_input_delay {*}$core 0 [get_ports {scan_in[*] core_rst_n}]
set_input_delay {*}$ring 0 [get_ports {ring_rst_n}]
