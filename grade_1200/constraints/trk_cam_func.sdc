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

# core_clk: reset from the top synchronizer
set_input_delay {*}$core -max 333 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# core_clk: feature stream
set stream [get_ports {cam_data* cam_frame* cam_last cam_valid}]
set_input_delay {*}$core -max 500 $stream
set_input_delay {*}$core -min 0 $stream
set_output_delay {*}$core -max 500 [get_ports cam_ready]
set_output_delay {*}$core -min 0 [get_ports cam_ready]

# core_clk: downlink
set downlink [get_ports {dl_valid dl_addr* dl_data*}]
set_input_delay {*}$core -max 333 $downlink
set_input_delay {*}$core -min 0 $downlink

# core_clk: uplink
set uplink [get_ports {ul_valid ul_last ul_data*}]
set_output_delay {*}$core -max 333 $uplink
set_output_delay {*}$core -min 0 $uplink

# ring_clk: reset and ring
set ring_in [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan
# scan_in reaches only the scan inputs, which scan_en keeps unselected here, so it is bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# scan_out repeats the last register of a chain here, so it is bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]

# crossings
# every crossing runs from core_clk to ring_clk, a status level into a two-flop synchronizer or data held
# while such a level is set, so each path is bounded to a core_clk period without clock latency, a tenth
# of the ring_clk period, and the held data settles long before its level leaves the synchronizer
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_in gets a clocked arrival so the deselected scan inputs are not unconstrained endpoints
set_input_delay {*}$core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$ring 0 [get_ports {scan_in[3]}]
