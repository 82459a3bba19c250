# appended to the level's own constraints: a port that the partition does not have
set_input_delay 100 -clock [get_clocks core_clk] [get_ports cam_start]
