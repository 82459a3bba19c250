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
# the SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# views of the partition are written with sdc_without_drivers set, because a driver on a clock port would count in every arc
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core_clk: chains 0 to 2 and the functional ports, at half the period
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] core_rst_n cam_data* cam_frame* cam_last cam_valid dl_valid dl_addr* dl_data*}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] cam_ready ul_valid ul_last ul_data*}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk: chain 3 and the ring ports, at half the period
set ring_in [get_ports {scan_in[3] ring_rst_n ring_in*}]
set ring_out [get_ports {scan_out[3] ring_out*}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# crossings
# every crossing is a level into a two-flop synchronizer or data held under such a level, so each path
# is bounded to one functional core_clk period without clock latency and settles before its level is seen
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
